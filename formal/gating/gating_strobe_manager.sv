// ----------------------------------------------------------------------------
// gating_strobe_manager.sv  Strobe manager, gated against frozen
// ----------------------------------------------------------------------------

module gating_strobe_manager #(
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

  gating_clock u_clock (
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
  outputs_t gated_out;

  base_strobe_manager #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_base (
    .clk           (clk),
    .rst_n         (rst_n),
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

  // functional mode: scan_en low
  strobe_manager #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (1'b0),
    .strobe          (strobe),
    .busy            (gated_out.busy),
    .settle_cycles   (settle_cycles),
    .strobe_ready    (gated_out.strobe_ready),
    .write_event     (write_event),
    .done_event      (done_event),
    .done_fault      (done_fault),
    .almost_full     (almost_full),
    .slot_valid      (gated_out.slot_valid),
    .slot_id         (gated_out.slot_id),
    .slot_done       (gated_out.slot_done),
    .slot_has_word   (gated_out.slot_has_word),
    .slot_fault      (gated_out.slot_fault),
    .word_taken      (word_taken),
    .word_region     (word_region),
    .slot_release    (slot_release),
    .lost_flag       (gated_out.lost_flag),
    .slots_held      (gated_out.slots_held),
    .strobe_count    (gated_out.strobe_count),
    .lost_count      (gated_out.lost_count)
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
    busy_equal          : assert (gated_out.busy == base_out.busy);
    strobe_ready_equal  : assert (gated_out.strobe_ready == base_out.strobe_ready);
    slot_view_equal     : assert (gated_out.slot_valid == base_out.slot_valid
                                  && gated_out.slot_id == base_out.slot_id
                                  && gated_out.slot_done == base_out.slot_done
                                  && gated_out.slot_has_word == base_out.slot_has_word
                                  && gated_out.slot_fault == base_out.slot_fault);
    status_equal        : assert (gated_out.lost_flag == base_out.lost_flag
                                  && gated_out.slots_held == base_out.slots_held);
    counts_equal        : assert (gated_out.strobe_count == base_out.strobe_count
                                  && gated_out.lost_count == base_out.lost_count);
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
      u_gated.strobe_q      == u_base.strobe_q      && u_gated.write_q == u_base.write_q &&
      u_gated.done_q        == u_base.done_q        && u_gated.fault_q == u_base.fault_q &&
      u_gated.almost_full_q == u_base.almost_full_q);

    slots_equal : assert (
      u_gated.held_count    == u_base.held_count    && u_gated.tail_index  == u_base.tail_index  &&
      u_gated.settle_left   == u_base.settle_left   && u_gated.ready_index == u_base.ready_index &&
      u_gated.ready_pending == u_base.ready_pending && u_gated.write_slot  == u_base.write_slot  &&
      u_gated.head_select   == u_base.head_select);

    flags_equal : assert (u_gated.done_flag == u_base.done_flag && u_gated.fault_flag == u_base.fault_flag);

    word_counts_equal : assert (u_gated.word_count == u_base.word_count && u_gated.has_word == u_base.has_word);
  end

  // ---------------------------------------------------------------- reach
  // Slot 0 is filled, counts a word of region 0, gives it up to a read, and
  // is filled again after the tail has passed every slot, which clears it,
  // and then counts a word again.
  logic slot_filled   = 1'b0;
  logic slot_counted  = 1'b0;
  logic slot_read     = 1'b0;
  logic last_filled   = 1'b0;
  logic slot_refilled = 1'b0;

  always_ff @(posedge clk) begin
    if (u_base.slot_fill[0]) begin
      slot_filled <= 1'b1;
    end
    if (slot_filled && u_base.has_word[0][0]) begin
      slot_counted <= 1'b1;
    end
    if (slot_counted && u_base.count_down[0][0] && u_base.word_count[0][0] == 9'd1) begin
      slot_read <= 1'b1;
    end
    if (slot_filled && u_base.slot_fill[SLOTS-1]) begin
      last_filled <= 1'b1;
    end
    if (slot_read && last_filled && u_base.slot_fill[0]) begin
      slot_refilled <= 1'b1;
    end
  end

  always_comb begin
    slot_counts_again : cover (slot_refilled && u_base.has_word[0][0]);
  end

endmodule
