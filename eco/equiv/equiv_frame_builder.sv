// ----------------------------------------------------------------------------
// equiv_frame_builder.sv  Frame builder, ECO without markers against the base
// ----------------------------------------------------------------------------

module equiv_frame_builder (
  input logic         clk,
  input logic         rst_n,
  input logic         slot_valid,
  input logic [15:0]  slot_id,
  input logic [7:0]   slot_done,
  input logic [7:0]   slot_has_word,
  input logic         slot_fault,
  input logic         lost_flag,
  input logic [127:0] read_data
);

  // ---------------------------------------------------------------- both units
  typedef struct packed {
    logic        word_taken;
    logic [2:0]  word_region;
    logic        slot_release;
    logic [7:0]  read_enable;
    logic [15:0] ser_data;
    logic        ser_valid;
    logic [15:0] frame_count;
  } outputs_t;

  outputs_t base_out;
  outputs_t eco_out;

  // scan_en is low in operation
  base_frame_builder u_base (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_done     (slot_done),
    .slot_has_word (slot_has_word),
    .slot_fault    (slot_fault),
    .lost_flag     (lost_flag),
    .word_taken    (base_out.word_taken),
    .word_region   (base_out.word_region),
    .slot_release  (base_out.slot_release),
    .read_enable   (base_out.read_enable),
    .read_data     (read_data),
    .ser_data      (base_out.ser_data),
    .ser_valid     (base_out.ser_valid),
    .frame_count   (base_out.frame_count)
  );

  frame_builder u_eco (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_done     (slot_done),
    .slot_has_word (slot_has_word),
    .slot_fault    (slot_fault),
    .lost_flag     (lost_flag),
    .word_taken    (eco_out.word_taken),
    .word_region   (eco_out.word_region),
    .slot_release  (eco_out.slot_release),
    .read_enable   (eco_out.read_enable),
    .read_data     (read_data),
    .ser_data      (eco_out.ser_data),
    .ser_valid     (eco_out.ser_valid),
    .frame_count   (eco_out.frame_count)
  );

  // ---------------------------------------------------------------- reset and power-up
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  // The completion buffer has no reset, so both copies power up with the
  // same unknown words.
  always_comb begin
    if (initial_step) begin
      reset_first : assume (!rst_n);
      entries_alike : assume (u_eco.entry_word == u_base.entry_word);
    end
  end

  // ---------------------------------------------------------------- region words
  // With the mode at 0 no region writes the marker, and no cluster word can
  // take its code.
  for (genvar r = 0; r < 8; r++) begin : g_region
    always_comb begin
      no_marker : assume (read_data[16*r +: 16] != 16'h0FFA);
    end
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    choice_equal  : assert (eco_out.word_taken == base_out.word_taken
                            && eco_out.word_region == base_out.word_region
                            && eco_out.slot_release == base_out.slot_release);
    reads_equal   : assert (eco_out.read_enable == base_out.read_enable);
    ser_equal     : assert (eco_out.ser_data == base_out.ser_data
                            && eco_out.ser_valid == base_out.ser_valid);
    frames_equal  : assert (eco_out.frame_count == base_out.frame_count);
  end

  // ---------------------------------------------------------------- registers by name
  // next_is_id has no partner and follows the words, so it is left free.
  always_comb begin
    frame_truncated_off : assert (!u_eco.frame_truncated);

    frame_state_equal : assert (
      u_eco.phase          == u_base.phase          && u_eco.region_active == u_base.region_active &&
      u_eco.current_region == u_base.current_region && u_eco.current_select == u_base.current_select &&
      u_eco.regions_left   == u_base.regions_left   && u_eco.trailer_sent == u_base.trailer_sent);

    buffer_equal : assert (
      u_eco.fill_valid   == u_base.fill_valid   && u_eco.fill_entry  == u_base.fill_entry  &&
      u_eco.fill_region  == u_base.fill_region  && u_eco.entry_word  == u_base.entry_word  &&
      u_eco.entry_ready  == u_base.entry_ready  && u_eco.buffer_head == u_base.buffer_head &&
      u_eco.buffer_tail  == u_base.buffer_tail  && u_eco.buffer_count == u_base.buffer_count);
  end

endmodule
