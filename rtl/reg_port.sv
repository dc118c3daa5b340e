// ----------------------------------------------------------------------------
// reg_port.sv  Register port front end on reg_clk
// ----------------------------------------------------------------------------

module reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        xfer_req,
  output logic        xfer_we,
  output logic [5:0]  xfer_addr,
  output logic [15:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [15:0] xfer_rdata
);

  // ---------------------------------------------------------------- acknowledge synchronizer
  logic ack_seen;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  // ---------------------------------------------------------------- handshake
  // The master lowers reg_req only after it has seen reg_ack, so a low
  // reg_req ends the transfer in every phase. An acknowledge that is still
  // raised with reg_req high when the clk side enters reset is withdrawn,
  // and the request stays up for a fresh access. retry then blocks the old
  // acknowledge until the synchronizer has shown it low.
  logic ack_raised;
  logic retry;
  logic start;
  logic complete;
  logic voided;
  logic finished;

  assign start    = ~xfer_req & ~ack_raised & reg_req & ~ack_seen;
  assign complete = xfer_req & ~ack_raised & ~retry & ack_seen & core_ready & reg_req;
  assign voided   = xfer_req & ack_raised & reg_req & ~core_ready;
  assign finished = ~xfer_req & ~ack_seen;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req   <= 1'b0;
      ack_raised <= 1'b0;
      retry      <= 1'b0;
    end else begin
      if (start) begin
        xfer_req <= 1'b1;
      end else if (!reg_req) begin
        xfer_req <= 1'b0;
      end

      if (complete) begin
        ack_raised <= 1'b1;
      end else if (voided || finished) begin
        ack_raised <= 1'b0;
      end

      retry <= ack_seen & (retry | ~core_ready);
    end
  end

  assign reg_ack = ack_raised & core_ready;

  // ---------------------------------------------------------------- read data
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= xfer_rdata;
    end
  end

  // ---------------------------------------------------------------- holding registers
  // No reset here: a reg_rst_n must not change an address or data word that
  // the clk side may be using.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      xfer_we    <= reg_we;
      xfer_addr  <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

endmodule
