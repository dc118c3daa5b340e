// ----------------------------------------------------------------------------
// gating_rdo_periphery.sv  Top-level wiring, gated against frozen
// ----------------------------------------------------------------------------

module gating_rdo_periphery #(
  parameter int STROBE_SLOTS = rdo_config_pkg::STROBE_SLOTS
) (
  input logic          clk,
  input logic          rst_n,
  input logic          reg_clk,
  input logic          reg_rst_n,
  input logic [127:0]  mtx_valid,
  input logic [1279:0] mtx_addr,
  input logic          strobe,
  input logic          reg_req,
  input logic          reg_we,
  input logic [5:0]    reg_addr,
  input logic [15:0]   reg_wdata,
  input logic          test_mode,
  input logic          scan_en,
  input logic [8:0]    scan_in
);

  // ---------------------------------------------------------------- both tops
  typedef struct packed {
    logic [127:0] mtx_read;
    logic [15:0]  ser_data;
    logic         ser_valid;
    logic         busy;
    logic         reg_ack;
    logic [15:0]  reg_rdata;
    logic [8:0]   scan_out;
  } outputs_t;

  outputs_t base_out;
  outputs_t gated_out;

  base_rdo_periphery #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_base (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .mtx_valid (mtx_valid),
    .mtx_addr  (mtx_addr),
    .mtx_read  (base_out.mtx_read),
    .ser_data  (base_out.ser_data),
    .ser_valid (base_out.ser_valid),
    .strobe    (strobe),
    .busy      (base_out.busy),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (base_out.reg_ack),
    .reg_rdata (base_out.reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (base_out.scan_out)
  );

  rdo_periphery #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .mtx_valid (mtx_valid),
    .mtx_addr  (mtx_addr),
    .mtx_read  (gated_out.mtx_read),
    .ser_data  (gated_out.ser_data),
    .ser_valid (gated_out.ser_valid),
    .strobe    (strobe),
    .busy      (gated_out.busy),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (gated_out.reg_ack),
    .reg_rdata (gated_out.reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (gated_out.scan_out)
  );

  // ---------------------------------------------------------------- reset and power-up
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  // The crossing's holding registers have no reset, so both copies power up
  // with the same unknown words.
  always_comb begin
    if (initial_step) begin
      resets_first : assume (!rst_n && !reg_rst_n);
      holding_alike : assume (u_gated.xfer_we == u_base.xfer_we && u_gated.xfer_addr == u_base.xfer_addr
                              && u_gated.xfer_wdata == u_base.xfer_wdata
                              && u_gated.xfer_rdata == u_base.xfer_rdata);
    end
  end

  // ---------------------------------------------------------------- functional mode
  always_comb begin
    functional_mode : assume (!test_mode && !scan_en);
  end

  // ---------------------------------------------------------------- cut at the regions
  // Each region check shows equal outputs for equal inputs with scan_en low.
  for (genvar r = 0; r < 8; r++) begin : g_region
    always_comb begin
      region_outputs : assume (
        u_gated.g_region[r].u_region.mtx_read    == u_base.g_region[r].u_region.mtx_read    &&
        u_gated.g_region[r].u_region.read_data   == u_base.g_region[r].u_region.read_data   &&
        u_gated.g_region[r].u_region.write_event == u_base.g_region[r].u_region.write_event &&
        u_gated.g_region[r].u_region.done_event  == u_base.g_region[r].u_region.done_event  &&
        u_gated.g_region[r].u_region.done_fault  == u_base.g_region[r].u_region.done_fault  &&
        u_gated.g_region[r].u_region.almost_full == u_base.g_region[r].u_region.almost_full &&
        u_gated.g_region[r].u_region.faulty      == u_base.g_region[r].u_region.faulty);

      region_inputs : assert (
        u_gated.g_region[r].u_region.rst_n             == u_base.g_region[r].u_region.rst_n             &&
        u_gated.g_region[r].u_region.mtx_valid         == u_base.g_region[r].u_region.mtx_valid         &&
        u_gated.g_region[r].u_region.mtx_addr          == u_base.g_region[r].u_region.mtx_addr          &&
        u_gated.g_region[r].u_region.mask              == u_base.g_region[r].u_region.mask              &&
        u_gated.g_region[r].u_region.almost_full_level == u_base.g_region[r].u_region.almost_full_level &&
        u_gated.g_region[r].u_region.strobe_ready      == u_base.g_region[r].u_region.strobe_ready      &&
        u_gated.g_region[r].u_region.read_enable       == u_base.g_region[r].u_region.read_enable);

      region_scan_enable : assert (u_gated.g_region[r].u_region.scan_enable == scan_en);
    end
  end

  // ---------------------------------------------------------------- cut at the central units
  always_comb begin
    manager_outputs : assume (
      u_gated.u_strobe_manager.busy          == u_base.u_strobe_manager.busy          &&
      u_gated.u_strobe_manager.strobe_ready  == u_base.u_strobe_manager.strobe_ready  &&
      u_gated.u_strobe_manager.slot_valid    == u_base.u_strobe_manager.slot_valid    &&
      u_gated.u_strobe_manager.slot_id       == u_base.u_strobe_manager.slot_id       &&
      u_gated.u_strobe_manager.slot_done     == u_base.u_strobe_manager.slot_done     &&
      u_gated.u_strobe_manager.slot_has_word == u_base.u_strobe_manager.slot_has_word &&
      u_gated.u_strobe_manager.slot_fault    == u_base.u_strobe_manager.slot_fault    &&
      u_gated.u_strobe_manager.lost_flag     == u_base.u_strobe_manager.lost_flag     &&
      u_gated.u_strobe_manager.slots_held    == u_base.u_strobe_manager.slots_held    &&
      u_gated.u_strobe_manager.strobe_count  == u_base.u_strobe_manager.strobe_count  &&
      u_gated.u_strobe_manager.lost_count    == u_base.u_strobe_manager.lost_count);

    manager_inputs : assert (
      u_gated.u_strobe_manager.rst_n         == u_base.u_strobe_manager.rst_n         &&
      u_gated.u_strobe_manager.strobe        == u_base.u_strobe_manager.strobe        &&
      u_gated.u_strobe_manager.settle_cycles == u_base.u_strobe_manager.settle_cycles &&
      u_gated.u_strobe_manager.write_event   == u_base.u_strobe_manager.write_event   &&
      u_gated.u_strobe_manager.done_event    == u_base.u_strobe_manager.done_event    &&
      u_gated.u_strobe_manager.done_fault    == u_base.u_strobe_manager.done_fault    &&
      u_gated.u_strobe_manager.almost_full   == u_base.u_strobe_manager.almost_full   &&
      u_gated.u_strobe_manager.word_taken    == u_base.u_strobe_manager.word_taken    &&
      u_gated.u_strobe_manager.word_region   == u_base.u_strobe_manager.word_region   &&
      u_gated.u_strobe_manager.slot_release  == u_base.u_strobe_manager.slot_release);

    manager_scan_enable : assert (u_gated.u_strobe_manager.scan_enable == scan_en);

    builder_outputs : assume (
      u_gated.u_frame_builder.word_taken   == u_base.u_frame_builder.word_taken   &&
      u_gated.u_frame_builder.word_region  == u_base.u_frame_builder.word_region  &&
      u_gated.u_frame_builder.slot_release == u_base.u_frame_builder.slot_release &&
      u_gated.u_frame_builder.read_enable  == u_base.u_frame_builder.read_enable  &&
      u_gated.u_frame_builder.ser_data     == u_base.u_frame_builder.ser_data     &&
      u_gated.u_frame_builder.ser_valid    == u_base.u_frame_builder.ser_valid    &&
      u_gated.u_frame_builder.frame_count  == u_base.u_frame_builder.frame_count);

    builder_inputs : assert (
      u_gated.u_frame_builder.rst_n         == u_base.u_frame_builder.rst_n         &&
      u_gated.u_frame_builder.slot_valid    == u_base.u_frame_builder.slot_valid    &&
      u_gated.u_frame_builder.slot_id       == u_base.u_frame_builder.slot_id       &&
      u_gated.u_frame_builder.slot_done     == u_base.u_frame_builder.slot_done     &&
      u_gated.u_frame_builder.slot_has_word == u_base.u_frame_builder.slot_has_word &&
      u_gated.u_frame_builder.slot_fault    == u_base.u_frame_builder.slot_fault    &&
      u_gated.u_frame_builder.lost_flag     == u_base.u_frame_builder.lost_flag     &&
      u_gated.u_frame_builder.read_data     == u_base.u_frame_builder.read_data);

    builder_scan_enable : assert (u_gated.u_frame_builder.scan_enable == scan_en);
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    mtx_read_equal : assert (gated_out.mtx_read == base_out.mtx_read);
    ser_equal      : assert (gated_out.ser_data == base_out.ser_data && gated_out.ser_valid == base_out.ser_valid);
    busy_equal     : assert (gated_out.busy == base_out.busy);
    port_equal     : assert (gated_out.reg_ack == base_out.reg_ack && gated_out.reg_rdata == base_out.reg_rdata);
    scan_equal     : assert (gated_out.scan_out == base_out.scan_out);
  end

  // ---------------------------------------------------------------- registers by name
  always_comb begin
    resets_equal : assert (
      u_gated.u_rst_sync.stage1_q         == u_base.u_rst_sync.stage1_q         &&
      u_gated.u_rst_sync.stage2_q         == u_base.u_rst_sync.stage2_q         &&
      u_gated.u_reg_rst_sync.stage1_q     == u_base.u_reg_rst_sync.stage1_q     &&
      u_gated.u_reg_rst_sync.stage2_q     == u_base.u_reg_rst_sync.stage2_q     &&
      u_gated.u_core_state_sync.stage1_q  == u_base.u_core_state_sync.stage1_q  &&
      u_gated.u_core_state_sync.stage2_q  == u_base.u_core_state_sync.stage2_q);

    port_registers_equal : assert (
      u_gated.u_reg_port.xfer_req   == u_base.u_reg_port.xfer_req   &&
      u_gated.u_reg_port.ack_raised == u_base.u_reg_port.ack_raised &&
      u_gated.u_reg_port.reg_rdata  == u_base.u_reg_port.reg_rdata  &&
      u_gated.u_reg_port.xfer_we    == u_base.u_reg_port.xfer_we    &&
      u_gated.u_reg_port.xfer_addr  == u_base.u_reg_port.xfer_addr  &&
      u_gated.u_reg_port.xfer_wdata == u_base.u_reg_port.xfer_wdata &&
      u_gated.u_reg_port.u_ack_sync.stage1_q == u_base.u_reg_port.u_ack_sync.stage1_q &&
      u_gated.u_reg_port.u_ack_sync.stage2_q == u_base.u_reg_port.u_ack_sync.stage2_q);

    file_registers_equal : assert (
      u_gated.u_reg_file.u_req_sync.stage1_q == u_base.u_reg_file.u_req_sync.stage1_q &&
      u_gated.u_reg_file.u_req_sync.stage2_q == u_base.u_reg_file.u_req_sync.stage2_q &&
      u_gated.u_reg_file.xfer_ack            == u_base.u_reg_file.xfer_ack            &&
      u_gated.u_reg_file.config_release      == u_base.u_reg_file.config_release      &&
      u_gated.u_reg_file.xfer_rdata          == u_base.u_reg_file.xfer_rdata          &&
      u_gated.u_reg_file.column_mask         == u_base.u_reg_file.column_mask         &&
      u_gated.u_reg_file.settle_cycles       == u_base.u_reg_file.settle_cycles       &&
      u_gated.u_reg_file.almost_full_level   == u_base.u_reg_file.almost_full_level);

    file_test_pins : assert (u_gated.u_reg_file.scan_enable == scan_en && u_gated.u_reg_file.test_mode == test_mode);
  end

  for (genvar r = 0; r < 8; r++) begin : g_region_reset
    always_comb begin
      region_reset_equal : assert (
        u_gated.g_region[r].u_rst_sync.stage1_q == u_base.g_region[r].u_rst_sync.stage1_q &&
        u_gated.g_region[r].u_rst_sync.stage2_q == u_base.g_region[r].u_rst_sync.stage2_q);
    end
  end

endmodule
