// ----------------------------------------------------------------------------
// frame_builder.sv  Region choice, frame words and output registers
// ----------------------------------------------------------------------------

module frame_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,  // read by the assertions alone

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

  localparam int REGIONS      = 8;
  localparam int BUFFER_DEPTH = 8;

  localparam logic [15:0] STROBE_HEADER = 16'h0FFD;
  localparam logic [11:0] REGION_CODE   = 12'hFFE;
  localparam logic [11:0] TRAILER_CODE  = 12'hFFF;

  typedef enum logic [1:0] {
    SEND_HEADER  = 2'd0,
    SEND_ID      = 2'd1,
    SEND_REGIONS = 2'd2
  } frame_phase_t;

  // ---------------------------------------------------------------- frame state
  frame_phase_t       phase;
  logic               region_active;
  logic [2:0]         current_region;
  logic [REGIONS-1:0] current_select;
  logic [REGIONS-1:0] regions_left;
  logic [3:0]         buffer_count;

  // ---------------------------------------------------------------- region choice
  // A region whose header is out reads on its own has_word bit, and only a
  // region change goes through the priority pick. This keeps the read
  // decision, which feeds every word count, a few gates deep.
  logic               current_has_word;
  logic               current_done;
  logic               in_regions;
  logic               search;
  logic [REGIONS-1:0] candidates;
  logic [REGIONS-1:0] candidates_below;
  logic               lower_candidate;
  logic [REGIONS-1:0] pick;
  logic [2:0]         pick_region;
  logic               pick_has_word;
  logic               any_candidate;

  assign current_has_word = |(slot_has_word & current_select);
  assign current_done     = |(slot_done & current_select);
  assign in_regions       = (phase == SEND_REGIONS);
  assign search           = in_regions & ~(region_active & (current_has_word | ~current_done));
  assign candidates       = (slot_has_word | ~slot_done) & regions_left;

  always_comb begin
    lower_candidate = 1'b0;
    for (int r = 0; r < REGIONS; r++) begin
      candidates_below[r] = lower_candidate;
      lower_candidate     = lower_candidate | candidates[r];
    end
  end

  assign pick          = candidates & ~candidates_below;
  assign any_candidate = |candidates;
  assign pick_has_word = |(pick & slot_has_word);

  always_comb begin
    pick_region = '0;
    for (int r = 0; r < REGIONS; r++) begin
      pick_region = pick_region | ({3{pick[r]}} & 3'(r));
    end
  end

  // ---------------------------------------------------------------- word decisions
  logic        send_header;
  logic        send_id;
  logic        send_region;
  logic        send_trailer;
  logic        wait_region;
  logic        push_word;
  logic        push;
  logic [15:0] generated_word;

  assign send_header  = (phase == SEND_HEADER) & slot_valid;
  assign send_id      = (phase == SEND_ID);
  assign word_taken   = in_regions & region_active & current_has_word;
  assign send_region  = search & any_candidate & pick_has_word;
  assign send_trailer = search & ~any_candidate;
  assign wait_region  = search & any_candidate & ~pick_has_word;
  assign slot_release = send_trailer;
  assign word_region  = current_region;

  assign push_word = send_header | send_id | send_region | send_trailer;
  assign push      = push_word | word_taken;

  always_comb begin
    if (send_header) begin
      generated_word = STROBE_HEADER;
    end else if (send_id) begin
      generated_word = slot_id;
    end else if (send_region) begin
      generated_word = {1'b0, pick_region, REGION_CODE};
    end else begin
      generated_word = {2'b00, slot_fault, lost_flag, TRAILER_CODE};
    end
  end

  // ---------------------------------------------------------------- frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= SEND_HEADER;
      region_active  <= 1'b0;
      current_region <= '0;
      current_select <= '0;
      regions_left   <= '0;
    end else begin
      if (send_header) begin
        phase <= SEND_ID;
      end else if (send_id) begin
        phase <= SEND_REGIONS;
      end else if (send_trailer) begin
        phase <= SEND_HEADER;
      end

      if (send_id) begin
        region_active <= 1'b0;
        regions_left  <= '1;
      end else if (send_region) begin
        region_active  <= 1'b1;
        current_region <= pick_region;
        current_select <= pick;
        regions_left   <= candidates_below;
      end else if (wait_region) begin
        region_active <= 1'b0;
        regions_left  <= candidates_below | candidates;
      end
    end
  end

  // ---------------------------------------------------------------- frame counter
  // Counted one cycle after the trailer decision, to keep the 16-bit
  // increment off the choice path.
  logic trailer_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_sent <= 1'b0;
      frame_count  <= '0;
    end else begin
      trailer_sent <= send_trailer;
      if (trailer_sent) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------- read enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= current_select & {REGIONS{word_taken}};
    end
  end

  // ---------------------------------------------------------------- read return line
  // Stage 2 is valid in the cycle before edge t + 3, when the region's
  // read-data register holds the word asked for at edge t.
  logic [2:0]      fill_valid;
  logic [2:0][2:0] fill_entry;
  logic [2:0][2:0] fill_region;
  logic [2:0]      buffer_head;
  logic [2:0]      buffer_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid  <= '0;
      fill_entry  <= '0;
      fill_region <= '0;
    end else begin
      fill_valid  <= {fill_valid[1:0], word_taken};
      fill_entry  <= {fill_entry[1:0], buffer_tail};
      fill_region <= {fill_region[1:0], current_region};
    end
  end

  logic [15:0] returned_word;

  assign returned_word = read_data[16*fill_region[2] +: 16];

  // ---------------------------------------------------------------- completion buffer
  // Words leave in push order, and a read's entry is filled three edges after
  // its push, so every entry is popped by the fourth edge after its push. At
  // most four entries are in use and a push never has to wait for room.
  logic [BUFFER_DEPTH-1:0][15:0] entry_word;
  logic [BUFFER_DEPTH-1:0]       entry_ready;
  logic                          pop;

  assign pop = (buffer_count != 4'd0) & entry_ready[buffer_head];

  // The free entry at the tail takes generated_word in every cycle, pushed or
  // not, which keeps the late push decision out of the data enables. A fill
  // never targets the tail, because the tail entry is free.
  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (fill_valid[2] && fill_entry[2] == 3'(e)) begin
        entry_word[e] <= returned_word;
      end else if (buffer_tail == 3'(e)) begin
        entry_word[e] <= generated_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_ready  <= '0;
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (push && buffer_tail == 3'(e)) begin
          entry_ready[e] <= push_word;
        end else if (fill_valid[2] && fill_entry[2] == 3'(e)) begin
          entry_ready[e] <= 1'b1;
        end
      end

      if (push) begin
        buffer_tail <= buffer_tail + 3'd1;
      end

      if (pop) begin
        buffer_head <= buffer_head + 3'd1;
      end

      if (push && !pop) begin
        buffer_count <= buffer_count + 4'd1;
      end else if (pop && !push) begin
        buffer_count <= buffer_count - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------- output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ser_valid <= 1'b0;
      ser_data  <= '0;
    end else begin
      ser_valid <= pop;
      ser_data  <= pop ? entry_word[buffer_head] : 16'h0000;
    end
  end

  // ---------------------------------------------------------------- assertions
  buffer_never_overflows : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    buffer_count <= 4'd4);

  one_read_enable : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    (read_enable & (read_enable - 8'd1)) == 8'd0);

endmodule
