// ----------------------------------------------------------------------------
// frame_builder_slot_release.sv  Frame builder frees only finished slots
// ----------------------------------------------------------------------------

// ---------------------------------------------------------------- slot ring and region rules
module slot_release_ring #(
  parameter int SLOTS           = rdo_config_pkg::STROBE_SLOTS + 1,
  parameter int SLOT_BITS       = $clog2(SLOTS),
  parameter int SLOT_COUNT_BITS = $clog2(SLOTS + 1)
) (
  input logic                                clk,
  input logic                                rst_n,
  input logic                                strobe_ready,
  input logic [7:0]                          write_event,
  input logic [7:0]                          done_event,
  input logic [7:0]                          write_q,
  input logic [7:0]                          done_q,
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

  // ---------------------------------------------------------------- announced strobes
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

  // ---------------------------------------------------------------- region rules
  // A region starts a strobe only after its ready pulse, and it writes the
  // strobe's words before it sends the strobe's done event. So both events
  // come only while the region has a strobe announced and not yet done.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      if (done_event[r]) begin
        assume (announced[r] != 5'd0);
      end
`ifndef WRITE_FREE
      if (write_event[r]) begin
        assume (announced[r] != 5'd0);
      end
`endif
    end
  end

  // ---------------------------------------------------------------- ring positions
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

  // ---------------------------------------------------------------- invariants
  // A counted write lands in a held slot that its region has not finished,
  // so a region that is done with the current slot cannot gain a word there.
  always_comb begin
    if (rst_n) begin
      head_one_hot    : assert (head_select != '0 && (head_select & (head_select - 1'b1)) == '0);
      held_in_range   : assert (held <= SLOTS);
      tail_after_held : assert (int'(tail_index) == ring(head + held));
      pending_held    : assert (int'(ready_pending) + int'(strobe_ready) <= held);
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
        if (write_q[r]) begin
          assert (finished[r] < held);
        end
      end
    end
  end

endmodule

// ---------------------------------------------------------------- frame sequence
module slot_release_frame (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] phase,
  input logic       region_active,
  input logic [2:0] current_region,
  input logic [7:0] current_select,
  input logic [7:0] regions_left,
  input logic       slot_valid,
  input logic [7:0] slot_done,
  input logic [7:0] slot_has_word,
  input logic       slot_release
);

  localparam int         REGIONS      = 8;
  localparam logic [1:0] SEND_HEADER  = 2'd0;
  localparam logic [1:0] SEND_REGIONS = 2'd2;

  // A region that has left the search is the one being read, or it is done
  // with the current slot and has no counted word left in it.
  always_comb begin
    if (rst_n) begin
      phase_in_range : assert (phase != 2'd3);
      held_in_frame  : assert (phase == SEND_HEADER || slot_valid);
      if (region_active) begin
        active_selected : assert (current_select == 8'd1 << current_region);
      end
      if (phase == SEND_REGIONS) begin
        for (int r = 0; r < REGIONS; r++) begin
          assert (regions_left[r] || (region_active && current_select[r])
                  || (slot_done[r] && !slot_has_word[r]));
        end
      end
      release_complete : assert (!slot_release || (slot_valid && slot_done == '1 && slot_has_word == '0));
    end
  end

endmodule

// ---------------------------------------------------------------- central units
// Wired as in rdo_periphery, with scan_en low. The region outputs, the
// strobe, SETTLE and the read data are free.
module frame_builder_slot_release #(
  parameter int STROBE_SLOTS = rdo_config_pkg::STROBE_SLOTS
) (
  input logic         clk,
  input logic         rst_n,
  input logic         strobe,
  input logic [7:0]   settle_cycles,
  input logic [7:0]   write_event,
  input logic [7:0]   done_event,
  input logic [7:0]   done_fault,
  input logic [7:0]   almost_full,
  input logic [127:0] read_data
);

  localparam int SLOT_COUNT_BITS = $clog2(STROBE_SLOTS + 2);

  logic                       slot_valid;
  logic [15:0]                slot_id;
  logic [7:0]                 slot_done;
  logic [7:0]                 slot_has_word;
  logic                       slot_fault;
  logic                       word_taken;
  logic [2:0]                 word_region;
  logic                       slot_release;
  logic                       lost_flag;

  strobe_manager #(
    .STROBE_SLOTS (STROBE_SLOTS)
  ) u_strobe_manager (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .strobe        (strobe),
    .busy          (),
    .settle_cycles (settle_cycles),
    .strobe_ready  (),
    .write_event   (write_event),
    .done_event    (done_event),
    .done_fault    (done_fault),
    .almost_full   (almost_full),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_done     (slot_done),
    .slot_has_word (slot_has_word),
    .slot_fault    (slot_fault),
    .word_taken    (word_taken),
    .word_region   (word_region),
    .slot_release  (slot_release),
    .lost_flag     (lost_flag),
    .slots_held    (),
    .strobe_count  (),
    .lost_count    ()
  );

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
    .word_taken    (word_taken),
    .word_region   (word_region),
    .slot_release  (slot_release),
    .read_enable   (),
    .read_data     (read_data),
    .ser_data      (),
    .ser_valid     (),
    .frame_count   ()
  );

endmodule

bind strobe_manager slot_release_ring #(
  .SLOTS           (SLOTS),
  .SLOT_BITS       (SLOT_BITS),
  .SLOT_COUNT_BITS (SLOT_COUNT_BITS)
) u_ring_check (.*);

bind frame_builder slot_release_frame u_frame_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .phase          (phase),
  .region_active  (region_active),
  .current_region (current_region),
  .current_select (current_select),
  .regions_left   (regions_left),
  .slot_valid     (slot_valid),
  .slot_done      (slot_done),
  .slot_has_word  (slot_has_word),
  .slot_release   (slot_release)
);
