// ----------------------------------------------------------------------------
// frame_builder_trailer_reset.v  Frame builder under the rst_n length rule
// ----------------------------------------------------------------------------

module frame_builder_trailer_reset_top #(
  parameter RST_MIN_EDGES = 8
) (
  input          rst_n,
  input          slot_valid,
  input   [15:0] slot_id,
  input    [7:0] slot_done,
  input    [7:0] slot_has_word,
  input          slot_fault,
  input          lost_flag,
  input  [127:0] read_data
);

  // ---------------------------------------------------------------- clk
  // clk toggles at every step, so rst_n may change between two clk edges.
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // ---------------------------------------------------------------- rst_n length
  reg       first_step    = 1'b1;
  reg       past_rst_n    = 1'b0;
  reg [3:0] rst_low_edges = 4'd0;

  always @($global_clock) begin
    first_step <= 1'b0;
    past_rst_n <= rst_n;
    if (rst_n)
      rst_low_edges <= 4'd0;
    else if (clk && rst_low_edges != 4'd15)
      rst_low_edges <= rst_low_edges + 4'd1;
  end

  always @* begin
    if (first_step)
      assume (!rst_n);
    if (rst_n && !past_rst_n && !first_step)
      assume (rst_low_edges >= RST_MIN_EDGES);
  end

  // ---------------------------------------------------------------- design
  frame_builder u_frame_builder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_done     (slot_done),
    .slot_has_word (slot_has_word),
    .slot_fault    (slot_fault),
    .lost_flag     (lost_flag),
    .word_taken    (),
    .word_region   (),
    .slot_release  (),
    .read_enable   (),
    .read_data     (read_data),
    .ser_data      (),
    .ser_valid     (),
    .frame_count   ()
  );

endmodule
