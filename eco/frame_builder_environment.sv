// ----------------------------------------------------------------------------
// frame_builder_environment.sv  Frame builder fed without marker words
// ----------------------------------------------------------------------------

module frame_builder_environment (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slot_valid,
  input  logic [15:0]  slot_id,
  input  logic [7:0]   slot_done,
  input  logic [7:0]   slot_has_word,
  input  logic         slot_fault,
  input  logic         lost_flag,
  output logic         word_taken,
  output logic [2:0]   word_region,
  output logic         slot_release,

  output logic [7:0]   read_enable,
  input  logic [127:0] read_data,

  output logic [15:0]  ser_data,
  output logic         ser_valid,
  output logic [15:0]  frame_count
);

  // A region in base mode never writes the marker, because no cluster word
  // takes that code, so every marker on the input is replaced.
  logic [127:0] region_words;

  for (genvar r = 0; r < 8; r++) begin : g_region
    assign region_words[16*r +: 16] = (read_data[16*r +: 16] == 16'h0FFA) ? 16'h0FFB : read_data[16*r +: 16];
  end

  frame_builder u_frame_builder (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .read_data     (region_words),
    .ser_data      (ser_data),
    .ser_valid     (ser_valid),
    .frame_count   (frame_count)
  );

endmodule
