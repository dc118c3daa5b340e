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

  // ---------------------------------------------------------------- acknowledge state
  // The acknowledge state belongs to one access of the clk side. It is
  // cleared with the register-port reset and also while the clk side is in
  // reset as seen on reg_clk (core_ready low), so that no acknowledge of an
  // access cut by rst_n outlives the reset, however few reg_clk edges fall
  // inside it. The clk side's xfer_ack is cleared by rst_n at once, so once
  // core_ready rises every acknowledge that reaches ack_seen is that of an
  // access performed after the reset.
  logic ack_clear_n;
  logic ack_seen;

  assign ack_clear_n = rst_n & core_ready;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (ack_clear_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  // ---------------------------------------------------------------- handshake
  // The master lowers reg_req only after it has seen reg_ack, so a low
  // reg_req ends the transfer in every phase. xfer_req is cleared by the
  // register-port reset alone: a request that is up when the clk side enters
  // reset, or raised while it is in reset, stays up and is performed once the
  // clk side leaves reset, and then acknowledged.
  logic ack_raised;
  logic start;
  logic complete;
  logic finished;

  assign start    = ~xfer_req & ~ack_raised & reg_req & ~ack_seen;
  assign complete = xfer_req & ~ack_raised & ack_seen & reg_req;
  assign finished = ~xfer_req & ~ack_seen;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
    end else if (start) begin
      xfer_req <= 1'b1;
    end else if (!reg_req) begin
      xfer_req <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge ack_clear_n) begin
    if (!ack_clear_n) begin
      ack_raised <= 1'b0;
    end else if (complete) begin
      ack_raised <= 1'b1;
    end else if (finished) begin
      ack_raised <= 1'b0;
    end
  end

  assign reg_ack = ack_raised;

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
