// ----------------------------------------------------------------------------
// strobe_manager.sv  Strobe slots, word counts, settle timing and busy
// ----------------------------------------------------------------------------

module strobe_manager #(
  parameter  int STROBE_SLOTS    = rdo_config_pkg::STROBE_SLOTS,
  localparam int SLOT_COUNT_BITS = $clog2(STROBE_SLOTS + 2)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_enable,

  input  logic                       strobe,
  output logic                       busy,
  input  logic [7:0]                 settle_cycles,
  output logic                       strobe_ready,

  input  logic [7:0]                 write_event,
  input  logic [7:0]                 done_event,
  input  logic [7:0]                 done_fault,
  input  logic [7:0]                 almost_full,

  output logic                       slot_valid,
  output logic [15:0]                slot_id,
  output logic [7:0]                 slot_done,
  output logic [7:0]                 slot_has_word,
  output logic                       slot_fault,
  input  logic                       word_taken,
  input  logic [2:0]                 word_region,
  input  logic                       slot_release,

  output logic                       lost_flag,
  output logic [SLOT_COUNT_BITS-1:0] slots_held,
  output logic [15:0]                strobe_count,
  output logic [15:0]                lost_count
);

  localparam int REGIONS   = 8;
  localparam int SLOTS     = STROBE_SLOTS + 1;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // ---------------------------------------------------------------- strobe input
  logic strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= strobe;
    end
  end

  // ---------------------------------------------------------------- region event hop
  logic [REGIONS-1:0] write_q;
  logic [REGIONS-1:0] done_q;
  logic [REGIONS-1:0] fault_q;
  logic [REGIONS-1:0] almost_full_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q       <= '0;
      done_q        <= '0;
      fault_q       <= '0;
      almost_full_q <= '0;
    end else begin
      write_q       <= write_event;
      done_q        <= done_event;
      fault_q       <= done_fault;
      almost_full_q <= almost_full;
    end
  end

  // ---------------------------------------------------------------- slot allocation
  logic [SLOT_COUNT_BITS-1:0] held_count;
  logic [SLOT_BITS-1:0]       tail_index;
  logic                       slots_full;
  logic                       accept;
  logic                       lost;

  assign slots_full = (held_count == SLOT_COUNT_BITS'(SLOTS));
  assign accept     = strobe_q & ~slots_full;
  assign lost       = strobe_q & slots_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      tail_index <= '0;
    end else begin
      if (accept && !slot_release) begin
        held_count <= held_count + 1'b1;
      end else if (slot_release && !accept) begin
        held_count <= held_count - 1'b1;
      end

      if (accept) begin
        tail_index <= (tail_index == SLOT_BITS'(SLOTS - 1)) ? '0 : tail_index + 1'b1;
      end
    end
  end

  assign slots_held = held_count;

  // ---------------------------------------------------------------- counters and lost flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
      lost_count   <= '0;
      lost_flag    <= 1'b0;
    end else begin
      if (accept) begin
        strobe_count <= strobe_count + 16'd1;
      end

      if (lost && lost_count != 16'hFFFF) begin
        lost_count <= lost_count + 16'd1;
      end

      if (lost) begin
        lost_flag <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- settle countdown
  // A slot is loaded with SETTLE at edge E + 2 and counts down once per
  // cycle. The ready pulse is registered from a count of 2 or less, which
  // puts it at edge E + SETTLE + 1 at the earliest.
  logic [SLOTS-1:0][7:0] settle_left;
  logic [SLOTS-1:0]      settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_left <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accept && tail_index == SLOT_BITS'(s)) begin
          settle_left[s] <= settle_cycles;
        end else if (settle_left[s] != 8'd0) begin
          settle_left[s] <= settle_left[s] - 8'd1;
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_settled
    assign settled[s] = (settle_left[s] <= 8'd2);
  end

  // ---------------------------------------------------------------- strobe ready
  logic [SLOT_BITS-1:0]       ready_index;
  logic [SLOT_COUNT_BITS-1:0] ready_pending;
  logic                       ready_due;

  assign ready_due = (ready_pending != '0) & settled[ready_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_ready  <= 1'b0;
      ready_index   <= '0;
      ready_pending <= '0;
    end else begin
      strobe_ready <= ready_due;

      if (ready_due) begin
        ready_index <= (ready_index == SLOT_BITS'(SLOTS - 1)) ? '0 : ready_index + 1'b1;
      end

      if (accept && !ready_due) begin
        ready_pending <= ready_pending + 1'b1;
      end else if (ready_due && !accept) begin
        ready_pending <= ready_pending - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- region write slots
  logic [REGIONS-1:0][SLOT_BITS-1:0] write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        if (done_q[r]) begin
          write_slot[r] <= (write_slot[r] == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot[r] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- current slot
  logic [SLOTS-1:0] head_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_select <= SLOTS'(1);
    end else if (slot_release) begin
      head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
    end
  end

  // ---------------------------------------------------------------- event decode
  logic [SLOTS-1:0]              slot_fill;
  logic [SLOTS-1:0][REGIONS-1:0] count_up;
  logic [SLOTS-1:0][REGIONS-1:0] count_down;
  logic [SLOTS-1:0][REGIONS-1:0] region_done;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_fill[s] = accept & (tail_index == SLOT_BITS'(s));
      for (int r = 0; r < REGIONS; r++) begin
        count_up[s][r]    = write_q[r] & (write_slot[r] == SLOT_BITS'(s));
        count_down[s][r]  = word_taken & (word_region == 3'(r)) & head_select[s];
        region_done[s][r] = done_q[r] & (write_slot[r] == SLOT_BITS'(s));
      end
    end
  end

  // ---------------------------------------------------------------- word counts
  // has_word mirrors count != 0 in its own register, so the frame builder's
  // choice loop starts from a flop rather than a 9-bit compare. Each count
  // and its flag load together behind one gate, on a fill of the slot or on
  // a write or a read of that region alone. A write and a read in one cycle
  // leave both as they are.
  logic [SLOTS-1:0][REGIONS-1:0][8:0] word_count;
  logic [SLOTS-1:0][REGIONS-1:0]      has_word;
  logic [SLOTS-1:0][REGIONS-1:0]      count_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar r = 0; r < REGIONS; r++) begin : g_region
      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (slot_fill[s] | (count_up[s][r] ^ count_down[s][r])),
        .test_enable (scan_enable),
        .gated_clk   (count_clk[s][r])
      );

      always_ff @(posedge count_clk[s][r] or negedge rst_n) begin
        if (!rst_n) begin
          word_count[s][r] <= 9'd0;
          has_word[s][r]   <= 1'b0;
        end else if (slot_fill[s]) begin
          word_count[s][r] <= 9'd0;
          has_word[s][r]   <= 1'b0;
        end else if (count_up[s][r]) begin
          word_count[s][r] <= word_count[s][r] + 9'd1;
          has_word[s][r]   <= 1'b1;
        end else begin
          word_count[s][r] <= word_count[s][r] - 9'd1;
          has_word[s][r]   <= (word_count[s][r] != 9'd1);
        end
      end
    end
  end

  // ---------------------------------------------------------------- done flags and faults
  logic [SLOTS-1:0][REGIONS-1:0] done_flag;
  logic [SLOTS-1:0]              fault_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag  <= '0;
      fault_flag <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_fill[s]) begin
          done_flag[s]  <= '0;
          fault_flag[s] <= 1'b0;
        end else begin
          done_flag[s]  <= done_flag[s] | region_done[s];
          fault_flag[s] <= fault_flag[s] | (|(region_done[s] & fault_q));
        end
      end
    end
  end

  // ---------------------------------------------------------------- current slot view
  always_comb begin
    slot_done     = '0;
    slot_has_word = '0;
    slot_fault    = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_done     = slot_done | (done_flag[s] & {REGIONS{head_select[s]}});
      slot_has_word = slot_has_word | (has_word[s] & {REGIONS{head_select[s]}});
      slot_fault    = slot_fault | (fault_flag[s] & head_select[s]);
    end
  end

  // IDs are given out in order and slots are freed in order, so the oldest
  // held strobe is the next ID minus the number held. This keeps the release
  // decision out of the ID path.
  assign slot_valid = (held_count != '0);
  assign slot_id    = strobe_count - 16'(held_count);

  // ---------------------------------------------------------------- busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= (held_count >= SLOT_COUNT_BITS'(STROBE_SLOTS)) | (|almost_full_q);
    end
  end

  // ---------------------------------------------------------------- assertions
  held_within_slots : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    held_count <= SLOT_COUNT_BITS'(SLOTS));

  taken_word_counted : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !word_taken || slot_has_word[word_region]);

  released_slot_complete : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !slot_release || (slot_valid && slot_done == '1 && slot_has_word == '0));

  // a write in the cycle of a done would be counted in the strobe that ends
  write_apart_from_done : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    (write_q & done_q) == '0);

endmodule
