// ----------------------------------------------------------------------------
// strobe_manager_slot_rule.sv  Announced strobes against done events
// ----------------------------------------------------------------------------

module strobe_manager_slot_rule #(
  parameter int SLOTS           = rdo_config_pkg::STROBE_SLOTS + 1,
  parameter int SLOT_BITS       = $clog2(SLOTS),
  parameter int SLOT_COUNT_BITS = $clog2(SLOTS + 1)
) (
  input logic                                clk,
  input logic                                rst_n,
  input logic                                strobe_ready,
  input logic [7:0]                          done_event,
  input logic [7:0]                          done_q,
  input logic                                slot_release,
  input logic                                slot_valid,
  input logic [7:0]                          slot_done,
  input logic [SLOT_COUNT_BITS-1:0]          held_count,
  input logic [SLOT_COUNT_BITS-1:0]          ready_pending,
  input logic [SLOT_BITS-1:0]                tail_index,
  input logic [SLOTS-1:0]                    head_select,
  input logic [7:0][SLOT_BITS-1:0]           write_slot,
  input logic [SLOTS-1:0][7:0]               done_flag
);

  localparam int REGIONS = 8;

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

  // ---------------------------------------------------------------- counts
  // Ready pulses given, less the done events of each region.
  logic [REGIONS-1:0][4:0] announced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announced <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        announced[r] <= announced[r] + 5'(strobe_ready) - 5'(done_event[r]);
      end
    end
  end

  // ---------------------------------------------------------------- neighbours
  // A region ends only a strobe that it has been told of, and the frame
  // builder frees only a slot that every region has finished.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      if (done_event[r]) begin
        assume (announced[r] != 5'd0);
      end
    end
    if (slot_release) begin
`ifdef RELEASE_EARLY
      release_when_held : assume (slot_valid);
`else
      release_when_done : assume (slot_valid && slot_done == '1);
`endif
    end
  end

  // ---------------------------------------------------------------- slot ring
  // A sum of two ring positions lies below 2 x SLOTS, so one subtraction
  // takes it modulo SLOTS. The solver handles that far faster than a
  // division by nine.
  function automatic int ring(int position);
    return (position >= SLOTS) ? position - SLOTS : position;
  endfunction

  int head;
  int held;
  int distance [SLOTS];
  int finished [REGIONS];

  always_comb begin
    head = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head_select[s]) begin
        head = s;
      end
    end
    held = int'(held_count);
    for (int s = 0; s < SLOTS; s++) begin
      distance[s] = ring(s - head + SLOTS);
    end
    for (int r = 0; r < REGIONS; r++) begin
      finished[r] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (distance[s] < held && done_flag[s][r]) begin
          finished[r] = finished[r] + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- properties
  always_comb begin
    if (rst_n) begin
      head_one_hot   : assert (head_select != '0 && (head_select & (head_select - 1'b1)) == '0);
      held_in_range  : assert (held <= SLOTS);
      tail_after_held : assert (int'(tail_index) == ring(head + held));
      pending_held   : assert (int'(ready_pending) + int'(strobe_ready) <= held);
      for (int r = 0; r < REGIONS; r++) begin
        assert (int'(write_slot[r]) == ring(head + finished[r]));
        for (int s = 0; s < SLOTS; s++) begin
          if (distance[s] < held) begin
            assert (done_flag[s][r] == (distance[s] < finished[r]));
          end
        end
        assert (int'(announced[r]) == held - int'(ready_pending) - int'(strobe_ready)
                                                          - finished[r] - int'(done_q[r]));
        assert (announced[r] <= 5'(SLOTS));
      end
    end
  end

endmodule

bind strobe_manager strobe_manager_slot_rule #(
  .SLOTS           (SLOTS),
  .SLOT_BITS       (SLOT_BITS),
  .SLOT_COUNT_BITS (SLOT_COUNT_BITS)
) u_slot_rule (.*);
