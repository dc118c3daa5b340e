// ----------------------------------------------------------------------------
// equiv_strobe_manager.sv  Strobe manager, ECO with mode off against the base
// ----------------------------------------------------------------------------

module equiv_strobe_manager #(
  parameter  int STROBE_SLOTS    = rdo_config_pkg::STROBE_SLOTS,
  localparam int SLOT_COUNT_BITS = $clog2(STROBE_SLOTS + 2)
) (
  input logic       rst_n,
  input logic       strobe,
  input logic [7:0] settle_cycles,
  input logic [7:0] write_event,
  input logic [7:0] done_event,
  input logic [7:0] done_fault,
  input logic [7:0] almost_full,
  input logic       word_taken,
  input logic [2:0] word_region,
  input logic       slot_release
);

  // ---------------------------------------------------------------- clk
  // clk changes at every step, so a step is half a clk cycle and every
  // input may change between two edges.
  logic clk;

  equiv_clock u_clock (
    .clk (clk)
  );

  // ---------------------------------------------------------------- both units
  typedef struct packed {
    logic                       busy;
    logic                       strobe_ready;
    logic                       slot_valid;
    logic [15:0]                slot_id;
    logic [7:0]                 slot_done;
    logic [7:0]                 slot_has_word;
    logic                       slot_fault;
    logic                       lost_flag;
    logic [SLOT_COUNT_BITS-1:0] slots_held;
    logic [15:0]                strobe_count;
    logic [15:0]                lost_count;
  } outputs_t;

  outputs_t base_out;
  outputs_t eco_out;

  // scan_en is low in operation
  base_strobe_manager #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_base (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .strobe        (strobe),
    .busy          (base_out.busy),
    .settle_cycles (settle_cycles),
    .strobe_ready  (base_out.strobe_ready),
    .write_event   (write_event),
    .done_event    (done_event),
    .done_fault    (done_fault),
    .almost_full   (almost_full),
    .slot_valid    (base_out.slot_valid),
    .slot_id       (base_out.slot_id),
    .slot_done     (base_out.slot_done),
    .slot_has_word (base_out.slot_has_word),
    .slot_fault    (base_out.slot_fault),
    .word_taken    (word_taken),
    .word_region   (word_region),
    .slot_release  (slot_release),
    .lost_flag     (base_out.lost_flag),
    .slots_held    (base_out.slots_held),
    .strobe_count  (base_out.strobe_count),
    .lost_count    (base_out.lost_count)
  );

  strobe_manager #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_eco (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (1'b0),
    .strobe          (strobe),
    .busy            (eco_out.busy),
    .settle_cycles   (settle_cycles),
    .truncation_mode (1'b0),
    .strobe_ready    (eco_out.strobe_ready),
    .write_event     (write_event),
    .done_event      (done_event),
    .done_fault      (done_fault),
    .almost_full     (almost_full),
    .slot_valid      (eco_out.slot_valid),
    .slot_id         (eco_out.slot_id),
    .slot_done       (eco_out.slot_done),
    .slot_has_word   (eco_out.slot_has_word),
    .slot_fault      (eco_out.slot_fault),
    .word_taken      (word_taken),
    .word_region     (word_region),
    .slot_release    (slot_release),
    .lost_flag       (eco_out.lost_flag),
    .slots_held      (eco_out.slots_held),
    .strobe_count    (eco_out.strobe_count),
    .lost_count      (eco_out.lost_count)
  );

  // ---------------------------------------------------------------- reset
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      reset_first : assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    busy_equal          : assert (eco_out.busy == base_out.busy);
    strobe_ready_equal  : assert (eco_out.strobe_ready == base_out.strobe_ready);
    slot_view_equal     : assert (eco_out.slot_valid == base_out.slot_valid
                                  && eco_out.slot_id == base_out.slot_id
                                  && eco_out.slot_done == base_out.slot_done
                                  && eco_out.slot_has_word == base_out.slot_has_word
                                  && eco_out.slot_fault == base_out.slot_fault);
    status_equal        : assert (eco_out.lost_flag == base_out.lost_flag
                                  && eco_out.slots_held == base_out.slots_held);
    counts_equal        : assert (eco_out.strobe_count == base_out.strobe_count
                                  && eco_out.lost_count == base_out.lost_count);
  end

  // ---------------------------------------------------------------- registers by name
  // An index past the last slot reads an undefined settle flag, which each
  // copy may take differently, so the ranges that reset sets up are asserted
  // as well.
  localparam int SLOTS = STROBE_SLOTS + 1;

  always_comb begin
    indices_in_range : assert (
      u_base.tail_index < SLOTS && u_base.ready_index < SLOTS &&
      u_base.write_slot[0] < SLOTS && u_base.write_slot[1] < SLOTS &&
      u_base.write_slot[2] < SLOTS && u_base.write_slot[3] < SLOTS &&
      u_base.write_slot[4] < SLOTS && u_base.write_slot[5] < SLOTS &&
      u_base.write_slot[6] < SLOTS && u_base.write_slot[7] < SLOTS);

    inputs_equal : assert (
      u_eco.strobe_q      == u_base.strobe_q      && u_eco.write_q == u_base.write_q &&
      u_eco.done_q        == u_base.done_q        && u_eco.fault_q == u_base.fault_q &&
      u_eco.almost_full_q == u_base.almost_full_q);

    slots_equal : assert (
      u_eco.held_count    == u_base.held_count    && u_eco.tail_index  == u_base.tail_index  &&
      u_eco.settle_left   == u_base.settle_left   && u_eco.ready_index == u_base.ready_index &&
      u_eco.ready_pending == u_base.ready_pending && u_eco.write_slot  == u_base.write_slot  &&
      u_eco.head_select   == u_base.head_select);

    counts_registers_equal : assert (
      u_eco.word_count == u_base.word_count && u_eco.has_word   == u_base.has_word &&
      u_eco.done_flag  == u_base.done_flag  && u_eco.fault_flag == u_base.fault_flag);
  end

  // ---------------------------------------------------------------- reach
  // Strobes fill every entry with no release, the next one is lost, and
  // entry 0 is filled again after a release. Without the first condition a
  // release from an empty ring would wrap held_count and lose a strobe at
  // once, because the release input is free.
  logic released  = 1'b0;
  logic ring_lost = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released  <= 1'b0;
      ring_lost <= 1'b0;
    end else begin
      if (slot_release) begin
        released <= 1'b1;
      end
      if (u_base.lost && !released) begin
        ring_lost <= 1'b1;
      end
    end
  end

  always_comb begin
    refilled_after_loss : cover (ring_lost && u_base.slot_fill[0]);
  end

endmodule
