// ----------------------------------------------------------------------------
// region_buffer.sv  Region SRAM ports, pointers and fill level
// ----------------------------------------------------------------------------

module region_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        write_request,
  input  logic [15:0] write_word,
  input  logic        read_enable,
  input  logic [8:0]  almost_full_level,

  output logic [15:0] read_data,
  output logic        write_event,
  output logic        write_idle,
  output logic        below_stop,
  output logic        almost_full,
  output logic [8:0]  fill_level
);

  localparam int STOP_LEVEL = 216;

  // ---------------------------------------------------------------- write port
  logic        write_enable;
  logic [7:0]  write_pointer;
  logic [15:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_data   <= '0;
      write_event  <= 1'b0;
    end else begin
      write_enable <= write_request;
      write_data   <= write_word;
      write_event  <= write_enable;
    end
  end

  // the pointer is the port A address and moves on the write edge
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  assign write_idle = ~write_enable;

  // ---------------------------------------------------------------- read port
  logic [7:0]  read_pointer;
  logic        read_done;
  logic [15:0] sram_data;

  logic        read_clk;
  logic        data_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data;
    end
  end

  // ---------------------------------------------------------------- memory
  // read_enable comes straight from its register in the central column,
  // with no gate in front of B_MEN and B_REN.
  sram_2p_256x16 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (sram_data)
  );

  // ---------------------------------------------------------------- fill level
  // a write and a read in one cycle leave the level as it is
  logic fill_clk;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (write_enable ^ read_enable),
    .test_enable (scan_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_level <= '0;
    end else if (write_enable) begin
      fill_level <= fill_level + 9'd1;
    end else begin
      fill_level <= fill_level - 9'd1;
    end
  end

  // The stop flag lags the fill level by one edge. The stop level leaves
  // room for that lag and for every word still in the region.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below_stop  <= 1'b1;
      almost_full <= 1'b0;
    end else begin
      below_stop  <= (fill_level < 9'(STOP_LEVEL));
      almost_full <= (fill_level >= almost_full_level);
    end
  end

  // ---------------------------------------------------------------- assertions
  read_when_empty : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !(read_enable && fill_level == 9'd0));

  write_when_full : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !(write_enable && fill_level == 9'd256));

endmodule
