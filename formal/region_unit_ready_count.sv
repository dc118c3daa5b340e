// ----------------------------------------------------------------------------
// region_unit_ready_count.sv  Ready count bound, bound into region_unit
// ----------------------------------------------------------------------------

module region_unit_ready_count #(
  parameter int SLOTS    = rdo_config_pkg::STROBE_SLOTS + 1,
  parameter int HELD_MAX = SLOTS
) (
  input logic       clk,
  input logic       rst_n,
  input logic       strobe_ready,
  input logic       ready_seen,
  input logic [4:0] ready_count,
  input logic       strobe_start,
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
  // most the STROBE_SLOTS + 1 strobes held. The count is one bit wider than
  // the region's own, so that the bad case's larger bound cannot wrap it.
  logic [5:0] announced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announced <= '0;
    end else begin
      announced <= announced + 6'(strobe_ready) - 6'(done_event);
    end
  end

  always_comb begin
    held_within_slots : assume (announced <= 6'(HELD_MAX));
  end

  // ---------------------------------------------------------------- properties
  always_comb begin
    if (rst_n) begin
      ready_count_in_range   : assert (ready_count <= 5'(SLOTS));
      increment_within_slots : assert (!(ready_seen && !strobe_start && ready_count >= 5'(SLOTS)));
      ready_count_balance    : assert (6'(ready_count) + 6'(ready_seen) + 6'(reading) + 6'(done_event) == announced);
    end
  end

  // ---------------------------------------------------------------- reach
  // An increment from 7 sets bit 3 of the count. From STROBE_SLOTS = 7 on
  // the bound allows it, so a copy whose bit 3 of the increment is stuck at
  // 0 drops eight strobes and is no longer equal to the region.
  always_comb begin
    if (rst_n) begin
      increment_from_seven : cover (ready_seen && !strobe_start && ready_count == 5'd7);
    end
  end

endmodule

`ifdef SLOTS_UNBOUNDED
bind region_unit region_unit_ready_count #(
  .HELD_MAX (2 * rdo_config_pkg::STROBE_SLOTS + 1)
) u_ready_count_check (.*);
`else
bind region_unit region_unit_ready_count u_ready_count_check (.*);
`endif
