// ----------------------------------------------------------------------------
// gating_frame_builder.sv  Frame builder against frozen
// ----------------------------------------------------------------------------

module gating_frame_builder (
  input logic         rst_n,
  input logic         slot_valid,
  input logic [15:0]  slot_id,
  input logic [7:0]   slot_done,
  input logic [7:0]   slot_has_word,
  input logic         slot_fault,
  input logic         lost_flag,
  input logic [127:0] read_data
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
    logic        word_taken;
    logic [2:0]  word_region;
    logic        slot_release;
    logic [7:0]  read_enable;
    logic [15:0] ser_data;
    logic        ser_valid;
    logic [15:0] frame_count;
  } outputs_t;

  outputs_t base_out;
  outputs_t gated_out;

  base_frame_builder u_base (
    .clk           (clk),
    .rst_n         (rst_n),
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

  // functional mode: scan_en low
  frame_builder u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_done     (slot_done),
    .slot_has_word (slot_has_word),
    .slot_fault    (slot_fault),
    .lost_flag     (lost_flag),
    .word_taken    (gated_out.word_taken),
    .word_region   (gated_out.word_region),
    .slot_release  (gated_out.slot_release),
    .read_enable   (gated_out.read_enable),
    .read_data     (read_data),
    .ser_data      (gated_out.ser_data),
    .ser_valid     (gated_out.ser_valid),
    .frame_count   (gated_out.frame_count)
  );

  // ---------------------------------------------------------------- reset and power-up
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  // The output buffer has no reset, so both copies power up with the same
  // unknown words.
  always_comb begin
    if (initial_step) begin
      reset_first : assume (!rst_n);
      entries_alike : assume (u_gated.entry_word == u_base.entry_word);
    end
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    choice_equal : assert (gated_out.word_taken == base_out.word_taken
                           && gated_out.word_region == base_out.word_region
                           && gated_out.slot_release == base_out.slot_release);
    reads_equal  : assert (gated_out.read_enable == base_out.read_enable);
    ser_equal    : assert (gated_out.ser_data == base_out.ser_data && gated_out.ser_valid == base_out.ser_valid);
    frames_equal : assert (gated_out.frame_count == base_out.frame_count);
  end

  // ---------------------------------------------------------------- registers by name
  always_comb begin
    frame_state_equal : assert (
      u_gated.phase          == u_base.phase          && u_gated.region_active == u_base.region_active &&
      u_gated.current_region == u_base.current_region && u_gated.current_select == u_base.current_select &&
      u_gated.regions_left   == u_base.regions_left   && u_gated.trailer_sent == u_base.trailer_sent);

    buffer_equal : assert (
      u_gated.fill_valid   == u_base.fill_valid   && u_gated.fill_entry   == u_base.fill_entry  &&
      u_gated.fill_region  == u_base.fill_region  && u_gated.entry_word   == u_base.entry_word  &&
      u_gated.entry_ready  == u_base.entry_ready  && u_gated.buffer_head  == u_base.buffer_head &&
      u_gated.buffer_tail  == u_base.buffer_tail  && u_gated.buffer_count == u_base.buffer_count);
  end

endmodule
