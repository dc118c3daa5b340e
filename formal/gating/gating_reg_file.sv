// ----------------------------------------------------------------------------
// gating_reg_file.sv  Register file, gated against frozen
// ----------------------------------------------------------------------------

module gating_reg_file #(
  parameter int SLOT_COUNT_BITS = $clog2(rdo_config_pkg::STROBE_SLOTS + 2)
) (
  input logic                       rst_n,
  input logic                       xfer_req,
  input logic                       xfer_we,
  input logic [5:0]                 xfer_addr,
  input logic [15:0]                xfer_wdata,
  input logic                       lost_flag,
  input logic                       busy,
  input logic [SLOT_COUNT_BITS-1:0] slots_held,
  input logic [15:0]                strobe_count,
  input logic [15:0]                lost_count,
  input logic [15:0]                frame_count,
  input logic [127:0]               column_faulty
);

  // ---------------------------------------------------------------- clk
  // clk changes at every step, so a step is half a clk cycle and every
  // input may change between two edges.
  logic clk;

  gating_clock u_clock (
    .clk (clk)
  );

  // ---------------------------------------------------------------- both units
  typedef struct packed {
    logic         xfer_ack;
    logic [15:0]  xfer_rdata;
    logic [127:0] column_mask;
    logic [7:0]   settle_cycles;
    logic [8:0]   almost_full_level;
  } outputs_t;

  outputs_t base_out;
  outputs_t gated_out;

  // functional mode: test_mode | scan_en low
  base_reg_file #(
    .SLOT_COUNT_BITS (SLOT_COUNT_BITS)
  ) u_base (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .xfer_req          (xfer_req),
    .xfer_we           (xfer_we),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (base_out.xfer_ack),
    .xfer_rdata        (base_out.xfer_rdata),
    .column_mask       (base_out.column_mask),
    .settle_cycles     (base_out.settle_cycles),
    .almost_full_level (base_out.almost_full_level),
    .lost_flag         (lost_flag),
    .busy              (busy),
    .slots_held        (slots_held),
    .strobe_count      (strobe_count),
    .lost_count        (lost_count),
    .frame_count       (frame_count),
    .column_faulty     (column_faulty)
  );

  // functional mode: scan_en and test_mode low
  reg_file #(
    .SLOT_COUNT_BITS (SLOT_COUNT_BITS)
  ) u_gated (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .test_mode         (1'b0),
    .xfer_req          (xfer_req),
    .xfer_we           (xfer_we),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (gated_out.xfer_ack),
    .xfer_rdata        (gated_out.xfer_rdata),
    .column_mask       (gated_out.column_mask),
    .settle_cycles     (gated_out.settle_cycles),
    .almost_full_level (gated_out.almost_full_level),
    .lost_flag         (lost_flag),
    .busy              (busy),
    .slots_held        (slots_held),
    .strobe_count      (strobe_count),
    .lost_count        (lost_count),
    .frame_count       (frame_count),
    .column_faulty     (column_faulty)
  );

  // ---------------------------------------------------------------- reset and power-up
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  // The read holding register has no reset, so both copies power up with
  // the same unknown word.
  always_comb begin
    if (initial_step) begin
      reset_first : assume (!rst_n);
      read_word_alike : assume (gated_out.xfer_rdata == base_out.xfer_rdata);
    end
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    ack_equal    : assert (gated_out.xfer_ack == base_out.xfer_ack);
    rdata_equal  : assert (gated_out.xfer_rdata == base_out.xfer_rdata);
    config_equal : assert (gated_out.column_mask == base_out.column_mask
                           && gated_out.settle_cycles == base_out.settle_cycles
                           && gated_out.almost_full_level == base_out.almost_full_level);
  end

  // ---------------------------------------------------------------- registers by name
  always_comb begin
    crossing_equal : assert (
      u_gated.u_req_sync.stage1_q == u_base.u_req_sync.stage1_q &&
      u_gated.u_req_sync.stage2_q == u_base.u_req_sync.stage2_q &&
      u_gated.config_release      == u_base.config_release);
  end

endmodule
