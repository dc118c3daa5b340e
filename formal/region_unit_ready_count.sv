// ----------------------------------------------------------------------------
// region_unit_ready_count.sv  Ready count bound, bound into region_unit
// ----------------------------------------------------------------------------

module region_unit_ready_count #(
  parameter int HELD_MAX = 5
) (
  input logic       clk,
  input logic       rst_n,
  input logic       strobe_ready,
  input logic       ready_seen,
  input logic [4:0] ready_count,
  input logic       reading,
  input logic       done_event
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

  // ---------------------------------------------------------------- strobe manager rule
  // Every ready pulse names an accepted strobe, and a slot is freed only after
  // the done events of all regions, so this region can trail the pulses by at
  // most the STROBE_SLOTS + 1 strobes held.
  logic [4:0] announced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announced <= '0;
    end else begin
      announced <= announced + 5'(strobe_ready) - 5'(done_event);
    end
  end

  always_comb begin
    held_within_slots : assume (announced <= 5'(HELD_MAX));
  end

  // ---------------------------------------------------------------- properties
  always_comb begin
    if (rst_n) begin
      ready_count_bit3_clear : assert (!ready_count[3]);
      increment_below_eight  : assert (!(ready_seen && ready_count >= 5'd7));
      ready_count_balance    : assert (ready_count + 5'(ready_seen) + 5'(reading) + 5'(done_event) == announced);
    end
  end

endmodule

`ifndef HELD_MAX
`define HELD_MAX 5
`endif

bind region_unit region_unit_ready_count #(.HELD_MAX(`HELD_MAX)) u_ready_count_check (.*);
