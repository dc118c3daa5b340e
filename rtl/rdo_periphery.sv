// ----------------------------------------------------------------------------
// rdo_periphery.sv  Column-drain readout periphery, top level
// ----------------------------------------------------------------------------

module rdo_periphery #(
  parameter int STROBE_SLOTS = rdo_config_pkg::STROBE_SLOTS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic [127:0]  mtx_valid,
  input  logic [1279:0] mtx_addr,
  output logic [127:0]  mtx_read,

  output logic [15:0]   ser_data,
  output logic          ser_valid,

  input  logic          strobe,
  output logic          busy,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [5:0]    reg_addr,
  input  logic [15:0]   reg_wdata,
  output logic          reg_ack,
  output logic [15:0]   reg_rdata,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  localparam int REGIONS = 8;

  // ---------------------------------------------------------------- resets and test
  logic core_rst_n;
  logic port_rst_n;
  logic core_ready_on_port;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // clk reset state seen on reg_clk, holds reg_ack low
  reset_sync u_core_state_sync (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready_on_port)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------- configuration
  logic [127:0] column_mask;
  logic [7:0]   settle_cycles;
  logic [8:0]   almost_full_level;
  logic [127:0] column_faulty;

  // ---------------------------------------------------------------- regions
  logic                strobe_ready;
  logic [REGIONS-1:0]  read_enable;
  logic [16*REGIONS-1:0] read_data;
  logic [REGIONS-1:0]  write_event;
  logic [REGIONS-1:0]  done_event;
  logic [REGIONS-1:0]  done_fault;
  logic [REGIONS-1:0]  almost_full;

  // Each region releases its own reset, so that no reset net spans the die
  // and the release reaches about a thousand flops from a local tree.
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic region_rst_n;

    reset_sync u_rst_sync (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .rst_n_out (region_rst_n)
    );

    region_unit u_region (
      .clk               (clk),
      .rst_n             (region_rst_n),
      .scan_enable       (scan_en),
      .mtx_valid         (mtx_valid[16*r +: 16]),
      .mtx_addr          (mtx_addr[160*r +: 160]),
      .mtx_read          (mtx_read[16*r +: 16]),
      .mask              (column_mask[16*r +: 16]),
      .almost_full_level (almost_full_level),
      .strobe_ready      (strobe_ready),
      .read_enable       (read_enable[r]),
      .read_data         (read_data[16*r +: 16]),
      .write_event       (write_event[r]),
      .done_event        (done_event[r]),
      .done_fault        (done_fault[r]),
      .almost_full       (almost_full[r]),
      .faulty            (column_faulty[16*r +: 16])
    );
  end

  // ---------------------------------------------------------------- strobe manager
  localparam int SLOT_COUNT_BITS = $clog2(STROBE_SLOTS + 2);

  logic                       slot_valid;
  logic [15:0]                slot_id;
  logic [REGIONS-1:0]         slot_done;
  logic [REGIONS-1:0]         slot_has_word;
  logic                       slot_fault;
  logic                       word_taken;
  logic [2:0]                 word_region;
  logic                       slot_release;
  logic                       lost_flag;
  logic [SLOT_COUNT_BITS-1:0] slots_held;
  logic [15:0]                strobe_count;
  logic [15:0]                lost_count;
  logic [15:0]                frame_count;

  strobe_manager #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_strobe_manager (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .strobe        (strobe),
    .busy          (busy),
    .settle_cycles (settle_cycles),
    .strobe_ready  (strobe_ready),
    .write_event   (write_event),
    .done_event    (done_event),
    .done_fault    (done_fault),
    .almost_full   (almost_full),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_done     (slot_done),
    .slot_has_word (slot_has_word),
    .slot_fault    (slot_fault),
    .word_taken    (word_taken),
    .word_region   (word_region),
    .slot_release  (slot_release),
    .lost_flag     (lost_flag),
    .slots_held    (slots_held),
    .strobe_count  (strobe_count),
    .lost_count    (lost_count)
  );

  // ---------------------------------------------------------------- frame builder
  frame_builder u_frame_builder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_en),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_done     (slot_done),
    .slot_has_word (slot_has_word),
    .slot_fault    (slot_fault),
    .lost_flag     (lost_flag),
    .word_taken    (word_taken),
    .word_region   (word_region),
    .slot_release  (slot_release),
    .read_enable   (read_enable),
    .read_data     (read_data),
    .ser_data      (ser_data),
    .ser_valid     (ser_valid),
    .frame_count   (frame_count)
  );

  // ---------------------------------------------------------------- register port
  logic        xfer_req;
  logic        xfer_we;
  logic [5:0]  xfer_addr;
  logic [15:0] xfer_wdata;
  logic        xfer_ack;
  logic [15:0] xfer_rdata;

  reg_port u_reg_port (
    .reg_clk            (reg_clk),
    .rst_n              (port_rst_n),
    .core_ready         (core_ready_on_port),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .xfer_req           (xfer_req),
    .xfer_we            (xfer_we),
    .xfer_addr          (xfer_addr),
    .xfer_wdata         (xfer_wdata),
    .xfer_ack           (xfer_ack),
    .xfer_rdata         (xfer_rdata)
  );

  reg_file #(
    .SLOT_COUNT_BITS (SLOT_COUNT_BITS)
  ) u_reg_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_en),
    .test_mode         (test_mode),
    .xfer_req          (xfer_req),
    .xfer_we           (xfer_we),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .column_mask       (column_mask),
    .settle_cycles     (settle_cycles),
    .almost_full_level (almost_full_level),
    .lost_flag         (lost_flag),
    .busy              (busy),
    .slots_held        (slots_held),
    .strobe_count      (strobe_count),
    .lost_count        (lost_count),
    .frame_count       (frame_count),
    .column_faulty     (column_faulty)
  );

endmodule
