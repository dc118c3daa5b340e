// ----------------------------------------------------------------------------
// frame_builder_trailer_reset.sv  Frame count with an unreset trailer flag
// ----------------------------------------------------------------------------

module frame_builder_trailer_reset (
  input logic        clk,
  input logic        rst_n,
  input logic        send_trailer,
  input logic        trailer_sent,
  input logic [15:0] frame_count
);

  // ---------------------------------------------------------------- unreset copy
  // The same counter with its trailer flag outside the reset, as in the
  // surviving mutant.
  logic        loose_sent;
  logic [15:0] loose_count;

  always_ff @(posedge clk) begin
    loose_sent <= send_trailer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loose_count <= '0;
    end else if (loose_sent) begin
      loose_count <= loose_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------- properties
  always_comb begin
    frame_count_matches : assert (loose_count == frame_count);
    if (rst_n) begin
      trailer_flag_matches : assert (loose_sent == trailer_sent);
    end
  end

endmodule

bind frame_builder frame_builder_trailer_reset u_trailer_reset_check (.*);
