// ----------------------------------------------------------------------------
// region_unit_write_rule.sv  Reset, invariants and covers of the write rule,
// bound into region_unit
// ----------------------------------------------------------------------------

module region_unit_write_rule (
  input logic clk,
  input logic rst_n,
  input logic reading,
  input logic grant_valid,
  input logic clusters_empty,
  input logic write_idle,
  input logic write_event,
`ifdef ECO
  input logic strobe_truncated,
`endif
  input logic done_event
);

  // ---------------------------------------------------------------- power-up
  // The region's rst_n is low in the first clk cycle (interface
  // specification, section 6) and free after it, so it may fall and rise
  // again at any step.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_at_start : assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------- invariants
  // Outside a strobe the grant stage, the merge stage, every open and
  // pending cluster and both write stages are empty. A strobe ends only
  // with all of them empty and no grant to come, and without reading
  // nothing can be granted. The done event follows the end, so it is never
  // raised while the region reads.
  always_comb begin
    idle_pipeline_empty : assert (reading || (!grant_valid && clusters_empty && write_idle && !write_event));
    done_outside_strobe : assert (!(done_event && reading));
  end

  // ---------------------------------------------------------------- covers
  // The rule is tight: a write in one cycle and the done event in the next
  // are reached, and in the ECO revision with the strobe truncated, so that
  // the write before the done event is the marker.
  logic write_last = 1'b0;

  always_ff @(posedge clk) begin
    write_last <= write_event;
  end

  always_comb begin
    done_after_write : cover (rst_n && done_event && write_last);
`ifdef ECO
    done_after_marker : cover (rst_n && done_event && write_last && strobe_truncated);
`endif
  end

endmodule

bind region_unit region_unit_write_rule u_write_rule_check (.*);
