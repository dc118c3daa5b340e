// ----------------------------------------------------------------------------
// region_arbiter.sv  Column capture, recovery mask and priority grant
// ----------------------------------------------------------------------------

module region_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,  // read by the assertions alone

  input  logic [15:0]  mtx_valid,
  input  logic [159:0] mtx_addr,
  output logic [15:0]  mtx_read,

  input  logic [15:0]  mask,
  input  logic [15:0]  faulty,
  input  logic [15:0]  pending,
  input  logic         reading,
  input  logic         below_stop,
  input  logic         advance,

  output logic         grant_valid,
  output logic [3:0]   grant_column,
  output logic [9:0]   grant_address,
  output logic [15:0]  column_valid,
  output logic [15:0]  column_idle
);

  localparam int COLUMNS         = 16;
  localparam int RECOVERY_CYCLES = 5;

  // ---------------------------------------------------------------- capture
  logic [COLUMNS-1:0][9:0] column_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid   <= '0;
      column_address <= '0;
    end else begin
      column_valid   <= mtx_valid;
      column_address <= mtx_addr;
    end
  end

  // ---------------------------------------------------------------- priority grant
  logic [COLUMNS-1:0] candidate;
  logic [COLUMNS-1:0] grant;
  logic               lower_claimed;
  logic [9:0]         address_next;
  logic [3:0]         column_next;

  assign candidate = column_valid & ~mask & ~faulty & ~pending & column_idle & {COLUMNS{reading & below_stop}};

  always_comb begin
    grant         = '0;
    lower_claimed = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      grant[c]      = candidate[c] & ~lower_claimed;
      lower_claimed = lower_claimed | candidate[c];
    end
  end

  always_comb begin
    address_next = '0;
    column_next  = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      address_next = address_next | ({10{grant[c]}} & column_address[c]);
      column_next  = column_next | ({4{grant[c]}} & 4'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid   <= 1'b0;
      grant_column  <= '0;
      grant_address <= '0;
    end else begin
      grant_valid   <= |candidate;
      grant_column  <= column_next;
      grant_address <= address_next;
    end
  end

  // ---------------------------------------------------------------- read lines
  logic [COLUMNS-1:0] read_line;
  logic [COLUMNS-1:0] read_line_next;

  assign read_line_next = grant | ({COLUMNS{advance}} & ~mask & ~faulty);

  // The read lines clear on a clock edge while rst_n is low, not
  // asynchronously, so that a reset never cuts a pulse to the matrix short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_line <= '0;
    end else begin
      read_line <= read_line_next;
    end
  end

  assign mtx_read = read_line;

  // ---------------------------------------------------------------- recovery
  logic [COLUMNS-1:0][2:0] recovery_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery_count <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (read_line_next[c]) begin
          recovery_count[c] <= 3'(RECOVERY_CYCLES);
        end else if (!column_idle[c]) begin
          recovery_count[c] <= recovery_count[c] - 3'd1;
        end
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_idle
    assign column_idle[c] = (recovery_count[c] == 3'd0);
  end

  // ---------------------------------------------------------------- assertions
  for (genvar c = 0; c < COLUMNS; c++) begin : g_spacing
    read_pulse_spacing : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
      !(read_line[c] && ($past(read_line[c], 1) || $past(read_line[c], 2) || $past(read_line[c], 3) ||
                         $past(read_line[c], 4) || $past(read_line[c], 5))));
  end

endmodule
