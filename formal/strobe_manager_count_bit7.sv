// ----------------------------------------------------------------------------
// strobe_manager_count_bit7.sv  Strobe manager against a copy with count bit 7 inverted
// ----------------------------------------------------------------------------

module strobe_manager_count_bit7 #(
  parameter int STROBE_SLOTS = rdo_config_pkg::STROBE_SLOTS
) (
  input logic       clk,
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

  localparam int REGIONS         = 8;
  localparam int SLOTS           = STROBE_SLOTS + 1;
  localparam int SLOT_COUNT_BITS = $clog2(STROBE_SLOTS + 2);

  // ---------------------------------------------------------------- strobe manager as written
  logic                       design_busy;
  logic                       design_strobe_ready;
  logic                       design_slot_valid;
  logic [15:0]                design_slot_id;
  logic [7:0]                 design_slot_done;
  logic [7:0]                 design_slot_has_word;
  logic                       design_slot_fault;
  logic                       design_lost_flag;
  logic [SLOT_COUNT_BITS-1:0] design_slots_held;
  logic [15:0]                design_strobe_count;
  logic [15:0]                design_lost_count;

  strobe_manager #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .strobe        (strobe),
    .busy          (design_busy),
    .settle_cycles (settle_cycles),
    .strobe_ready  (design_strobe_ready),
    .write_event   (write_event),
    .done_event    (done_event),
    .done_fault    (done_fault),
    .almost_full   (almost_full),
    .slot_valid    (design_slot_valid),
    .slot_id       (design_slot_id),
    .slot_done     (design_slot_done),
    .slot_has_word (design_slot_has_word),
    .slot_fault    (design_slot_fault),
    .word_taken    (word_taken),
    .word_region   (word_region),
    .slot_release  (slot_release),
    .lost_flag     (design_lost_flag),
    .slots_held    (design_slots_held),
    .strobe_count  (design_strobe_count),
    .lost_count    (design_lost_count)
  );

  // ---------------------------------------------------------------- mutant
  logic                       mutant_busy;
  logic                       mutant_strobe_ready;
  logic                       mutant_slot_valid;
  logic [15:0]                mutant_slot_id;
  logic [7:0]                 mutant_slot_done;
  logic [7:0]                 mutant_slot_has_word;
  logic                       mutant_slot_fault;
  logic                       mutant_lost_flag;
  logic [SLOT_COUNT_BITS-1:0] mutant_slots_held;
  logic [15:0]                mutant_strobe_count;
  logic [15:0]                mutant_lost_count;

  mutant_strobe_manager #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .strobe        (strobe),
    .busy          (mutant_busy),
    .settle_cycles (settle_cycles),
    .strobe_ready  (mutant_strobe_ready),
    .write_event   (write_event),
    .done_event    (done_event),
    .done_fault    (done_fault),
    .almost_full   (almost_full),
    .slot_valid    (mutant_slot_valid),
    .slot_id       (mutant_slot_id),
    .slot_done     (mutant_slot_done),
    .slot_has_word (mutant_slot_has_word),
    .slot_fault    (mutant_slot_fault),
    .word_taken    (word_taken),
    .word_region   (word_region),
    .slot_release  (slot_release),
    .lost_flag     (mutant_lost_flag),
    .slots_held    (mutant_slots_held),
    .strobe_count  (mutant_strobe_count),
    .lost_count    (mutant_lost_count)
  );

  // ---------------------------------------------------------------- power-up
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_at_start : assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------- slots filled since reset
  logic [SLOTS-1:0] filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= filled | u_design.slot_fill;
    end
  end

  // ---------------------------------------------------------------- neighbours
  // The frame builder takes a word only from the region that it reads in
  // the current slot, and only while that region has a counted word there.
  // A region writes only while it has an announced strobe, so its write is
  // counted in a held slot, which has been filled since reset.
  always_comb begin
    taken_counted : assume (!word_taken || design_slot_has_word[word_region]);
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 0; r < REGIONS; r++) begin
        if (u_design.count_up[s][r]) begin
          assume (filled[s]);
        end
      end
    end
  end

  // ---------------------------------------------------------------- count bound
  // A decrement from 128 borrows into bit 8 of the inverted count, so the
  // mutant is hidden only while no count reaches 128.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 0; r < REGIONS; r++) begin
        assume (u_design.word_count[s][r] < 9'd128);
      end
    end
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    busy_equal          : assert (mutant_busy == design_busy);
    strobe_ready_equal  : assert (mutant_strobe_ready == design_strobe_ready);
    slot_valid_equal    : assert (mutant_slot_valid == design_slot_valid);
    slot_id_equal       : assert (mutant_slot_id == design_slot_id);
    slot_done_equal     : assert (mutant_slot_done == design_slot_done);
    slot_has_word_equal : assert (mutant_slot_has_word == design_slot_has_word);
    slot_fault_equal    : assert (mutant_slot_fault == design_slot_fault);
    lost_flag_equal     : assert (mutant_lost_flag == design_lost_flag);
    slots_held_equal    : assert (mutant_slots_held == design_slots_held);
    strobe_count_equal  : assert (mutant_strobe_count == design_strobe_count);
    lost_count_equal    : assert (mutant_lost_count == design_lost_count);
  end

`ifndef OUTPUTS_ONLY
  // ---------------------------------------------------------------- slot indices in range
  // An index past the last slot would read a settle count that neither
  // copy has, so the two could part on a state that reset never reaches.
  always_comb begin
    tail_in_range  : assert (int'(u_design.tail_index) < SLOTS);
    ready_in_range : assert (int'(u_design.ready_index) < SLOTS);
    for (int r = 0; r < REGIONS; r++) begin
      assert (int'(u_design.write_slot[r]) < SLOTS);
    end
  end

  // ---------------------------------------------------------------- registers by name
  always_comb begin
    if (rst_n) begin
      events_equal : assert (
        u_mutant.strobe_q      == u_design.strobe_q      && u_mutant.write_q == u_design.write_q &&
        u_mutant.done_q        == u_design.done_q        && u_mutant.fault_q == u_design.fault_q &&
        u_mutant.almost_full_q == u_design.almost_full_q);

      slots_equal : assert (
        u_mutant.held_count    == u_design.held_count    && u_mutant.tail_index  == u_design.tail_index  &&
        u_mutant.settle_left   == u_design.settle_left   && u_mutant.ready_index == u_design.ready_index &&
        u_mutant.ready_pending == u_design.ready_pending && u_mutant.write_slot  == u_design.write_slot  &&
        u_mutant.head_select   == u_design.head_select);

      flags_equal : assert (
        u_mutant.has_word  == u_design.has_word  &&
        u_mutant.done_flag == u_design.done_flag && u_mutant.fault_flag == u_design.fault_flag);
    end
  end

  // ---------------------------------------------------------------- word counts
  // Every load of a filled slot's count inverts bit 7, so the copy holds the
  // true count with bit 7 inverted exactly when the true count is even.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar r = 0; r < REGIONS; r++) begin : g_region
      always_comb begin
        if (rst_n) begin
          has_word_mirrors_count : assert (u_design.has_word[s][r] == (u_design.word_count[s][r] != 9'd0));
          if (filled[s]) begin
            count_bit7_on_even : assert (u_mutant.word_count[s][r] ==
                                         (u_design.word_count[s][r] ^ {1'b0, ~u_design.word_count[s][r][0], 7'd0}));
          end else begin
            count_unfilled : assert (u_mutant.word_count[s][r] == 9'd0 && u_design.word_count[s][r] == 9'd0);
          end
        end
      end
    end
  end
`endif

endmodule
