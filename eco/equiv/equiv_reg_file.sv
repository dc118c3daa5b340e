// ----------------------------------------------------------------------------
// equiv_reg_file.sv  Register file, ECO with CONTROL at 0 against base
// ----------------------------------------------------------------------------

module equiv_reg_file #(
  parameter int SLOT_COUNT_BITS = $clog2(rdo_config_pkg::STROBE_SLOTS + 2)
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       scan_enable,
  input logic                       test_mode,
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

  // ---------------------------------------------------------------- both units
  typedef struct packed {
    logic         xfer_ack;
    logic [15:0]  xfer_rdata;
    logic [127:0] column_mask;
    logic [7:0]   settle_cycles;
    logic [8:0]   almost_full_level;
  } outputs_t;

  outputs_t base_out;
  outputs_t eco_out;
  logic     eco_truncation_mode;

  base_reg_file #(
    .SLOT_COUNT_BITS (SLOT_COUNT_BITS)
  ) u_base (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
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

  reg_file #(
    .SLOT_COUNT_BITS (SLOT_COUNT_BITS)
  ) u_eco (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .xfer_req          (xfer_req),
    .xfer_we           (xfer_we),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (eco_out.xfer_ack),
    .xfer_rdata        (eco_out.xfer_rdata),
    .column_mask       (eco_out.column_mask),
    .settle_cycles     (eco_out.settle_cycles),
    .almost_full_level (eco_out.almost_full_level),
    .truncation_mode   (eco_truncation_mode),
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
      read_word_alike : assume (eco_out.xfer_rdata == base_out.xfer_rdata);
    end
  end

  // ---------------------------------------------------------------- CONTROL held at 0
  always_comb begin
    control_bit_clear : assume (!(u_base.write_access && xfer_addr == 6'h0A && xfer_wdata[0]));
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    ack_equal    : assert (eco_out.xfer_ack == base_out.xfer_ack);
    rdata_equal  : assert (eco_out.xfer_rdata == base_out.xfer_rdata);
    config_equal : assert (eco_out.column_mask == base_out.column_mask
                           && eco_out.settle_cycles == base_out.settle_cycles
                           && eco_out.almost_full_level == base_out.almost_full_level);
    mode_off     : assert (!eco_truncation_mode);
  end

  // ---------------------------------------------------------------- registers by name
  always_comb begin
    crossing_equal : assert (
      u_eco.u_req_sync.stage1_q == u_base.u_req_sync.stage1_q &&
      u_eco.u_req_sync.stage2_q == u_base.u_req_sync.stage2_q &&
      u_eco.config_release      == u_base.config_release);
  end

endmodule
