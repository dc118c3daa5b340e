diff -ruN a/tb/rdo_periphery_tb.sv b/tb/rdo_periphery_tb.sv
--- a/tb/rdo_periphery_tb.sv
+++ b/tb/rdo_periphery_tb.sv
@@ -195,6 +195,31 @@
   int column_scratch [COLUMNS][$];
   int injected_count [COLUMNS];
 
+  // ---------------------------------------------------------------- truncation mode
+  bit     control_in_flight   = 1'b0;
+  bit     control_value       = 1'b0;
+  bit     level_in_flight     = 1'b0;
+  longint mode_settled_step   = 0;
+  int     latest_truncatable  = -1;
+  int     busy_expected       = -1;
+  longint marker_seen_step    = -1;
+  int     slots_known         = 0;
+  longint truncated_frames    = 0;
+  bit     strobe_truncatable  [int];
+  bit     strobe_marker_alone [int];
+  bit     strobe_alone        [int];
+  int     strobe_level        [int];
+  int     part_kept           [int];
+  int     frame_flags         [int];
+  bit     region_marked       = 1'b0;
+  bit     frame_marked    [REGIONS];
+  int     frame_kept      [REGIONS];
+  int     region_expected [REGIONS];
+  int     frames_done_ring [16];
+  int     accepted_ring    [16];
+  logic   busy_ring        [16];
+  bit     busy_faults      [3];
+
   // ---------------------------------------------------------------- run totals
   longint total_frames    = 0;
   longint total_words     = 0;
@@ -362,7 +387,25 @@
       started_words[r]   = 0;
       out_words[r]       = 0;
       almost_full_run[r] = 0;
+      frame_marked[r]    = 1'b0;
+    end
+    latest_truncatable = -1;
+    busy_expected      = -1;
+    marker_seen_step   = -1;
+    region_marked      = 1'b0;
+    strobe_truncatable.delete();
+    strobe_marker_alone.delete();
+    strobe_alone.delete();
+    strobe_level.delete();
+    part_kept.delete();
+    frame_flags.delete();
+    for (int i = 0; i < 16; i++) begin
+      frames_done_ring[i] = 0;
+      accepted_ring[i]    = 0;
+      busy_ring[i]        = 1'b1;
     end
+    foreach (busy_faults[i])
+      busy_faults[i] = 1'b0;
     for (int a = 0; a < 64; a++) begin
       shadow[a]         = register_reset(6'(a));
       repeat_pending[a] = 1'b0;
@@ -377,6 +420,53 @@
     return column_mask_asked[column] || column_stuck_ever[column] || column_faulty[column];
   endfunction
 
+  // ---------------------------------------------------------------- mode as the bench holds it
+  function automatic bit mode_on();
+    return shadow[ADDR_CONTROL][0];
+  endfunction
+
+  function automatic bit mode_unsure();
+    return control_in_flight || repeat_pending[ADDR_CONTROL];
+  endfunction
+
+  // While a frame not yet sent may be truncated, dropped clusters make the fill estimate too
+  // high, so the estimate is not used.
+  function automatic bit truncation_pending();
+    return mode_on() || mode_unsure() || latest_truncatable >= frames_done;
+  endfunction
+
+  function automatic void note_strobe_mode(int index);
+    bit may_truncate;
+    may_truncate = mode_on() || (control_in_flight && control_value)
+                   || (repeat_pending[ADDR_CONTROL] && repeat_value[ADDR_CONTROL][0]);
+    strobe_truncatable[index] = may_truncate;
+    if (level_in_flight || repeat_pending[ADDR_ALMOST_FULL])
+      strobe_level[index] = -1;
+    else
+      strobe_level[index] = int'(shadow[ADDR_ALMOST_FULL] & 16'h01FF);
+    strobe_marker_alone[index] = mode_on() && !mode_unsure() && strobe_level[index] == 0;
+    strobe_alone[index]        = frames_done == accepted_total && decode_state == DECODE_IDLE;
+    if (may_truncate)
+      latest_truncatable = index;
+  endfunction
+
+  // strobes launched before a CONTROL or ALMOST_FULL write is acknowledged keep only the loose rules
+  function automatic void loosen_pending(bit may_truncate, bit level_changes);
+    for (int i = frames_done; i < matrix_strobes; i++) begin
+      if (!strobe_truncatable.exists(i))
+        continue;
+      strobe_marker_alone[i] = 1'b0;
+      if (may_truncate) begin
+        strobe_truncatable[i] = 1'b1;
+        latest_truncatable    = i;
+      end
+      if (level_changes) begin
+        strobe_level[i] = -1;
+        strobe_alone[i] = 1'b0;
+      end
+    end
+  endfunction
+
   // ---------------------------------------------------------------- clk step
 
   function automatic void clk_step();
@@ -415,6 +505,9 @@
     busy_history[cycle % 4] = busy_now;
     if (busy_now)
       busy_cycles++;
+    frames_done_ring[cycle % 16] = frames_done;
+    accepted_ring[cycle % 16]    = accepted_total;
+    busy_ring[cycle % 16]        = busy_now;
 
     trigger_step();
     drive_matrix();
@@ -423,6 +516,7 @@
         read_pulse(c);
     decode_word(valid_now, data_now);
     fill_checks(busy_now);
+    mode_busy_checks(busy_now);
 
     if (latency_id >= 0 && cycle > latency_deadline) begin
       fail($sformatf("strobe header of ID %0d missing five edges after its launch edge", latency_id));
@@ -543,6 +637,7 @@
     foreach (hits[i])
       column_hits[hits[i] >> 10].push_back((index << 10) | (hits[i] & 1023));
     injected[index] = hits;
+    note_strobe_mode(index);
 
     if (request.expect_lost) begin
       lost_total++;
@@ -684,7 +779,7 @@
 
     if (content_checked(index) && index < frames_done)
       fail($sformatf("column %0d read for strobe %0d after its trailer", c, index));
-    if (started_words[region] - out_words[region] > 263)
+    if (started_words[region] - out_words[region] > 263 && !truncation_pending())
       fail($sformatf("region %0d granted with %0d words outstanding", region,
                      started_words[region] - out_words[region]));
 
@@ -735,6 +830,11 @@
     int level;
     int lower;
     level = int'(shadow[ADDR_ALMOST_FULL] & 16'h01FF);
+    if (truncation_pending()) begin
+      for (int r = 0; r < REGIONS; r++)
+        almost_full_run[r] = 0;
+      return;
+    end
     for (int r = 0; r < REGIONS; r++) begin
       lower = started_words[r] - out_words[r] - 48;
       if (lower >= level && level > 0)
@@ -748,6 +848,42 @@
     end
   endfunction
 
+  // In truncation mode busy follows the slots alone. A slot is taken two edges after the
+  // strobe, and it can be freed as its trailer enters the completion buffer, some cycles
+  // before the trailer leaves on ser_data. Busy high is therefore judged against the trailers
+  // of four cycles before, and busy low against the trailers of eight cycles after.
+  function automatic void mode_busy_checks(logic busy_now);
+    int held_most;
+    int held_least;
+    bit wrong [3];
+    foreach (wrong[i])
+      wrong[i] = 1'b0;
+
+    // rst_n asserted since the edge sets busy at once
+    if (steps_since_release > 12 && rst_n === 1'b1) begin
+      wrong[0] = busy_expected >= 0 && busy_now !== 1'(busy_expected);
+      if (mode_on() && !mode_unsure() && cycle > mode_settled_step + 1) begin
+        held_most = accepted_total - frames_done_ring[(cycle + 12) % 16];
+        wrong[1]  = busy_now === 1'b1 && held_most < 4;
+      end
+      if (mode_on() && !mode_unsure() && cycle > mode_settled_step + 12 && slots_known > 0) begin
+        held_least = accepted_ring[(cycle + 4) % 16] - frames_done;
+        wrong[2]   = busy_ring[(cycle + 8) % 16] === 1'b0 && held_least >= slots_known;
+      end
+    end
+
+    // one failure for each run of wrong cycles
+    if (wrong[0] && !busy_faults[0])
+      fail($sformatf("busy %0d, expected %0d (CONTROL %04h, ALMOST_FULL %0d)", busy_now, busy_expected,
+                     shadow[ADDR_CONTROL], shadow[ADDR_ALMOST_FULL]));
+    if (wrong[1] && !busy_faults[1])
+      fail($sformatf("busy high in truncation mode with at most %0d strobes held (CONTROL written at cycle %0d, ALMOST_FULL %0d)",
+                     held_most, mode_settled_step, shadow[ADDR_ALMOST_FULL]));
+    if (wrong[2] && !busy_faults[2])
+      fail($sformatf("busy low in truncation mode at cycle %0d with %0d strobes held", cycle - 8, held_least));
+    busy_faults = wrong;
+  endfunction
+
   // ---------------------------------------------------------------- frame decoder
   function automatic void decode_word(logic valid_now, logic [15:0] word);
     word_kind_t kind;
@@ -791,18 +927,36 @@
               fail($sformatf("region %0d sent without words", current_region));
             current_region    = int'(word[15:12]);
             region_word_count = 0;
+            region_marked     = 1'b0;
           end
           KIND_TRAILER: begin
             if (current_region >= 0 && region_word_count == 0)
               fail($sformatf("region %0d sent without words", current_region));
             finish_frame(int'(word[15:12]));
           end
+          KIND_MARKER: begin
+            marker_seen_step = cycle;
+            if (current_region < 0 || current_region > 7)
+              fail($sformatf("truncation marker before a region header in frame %0d", frames_done));
+            else if (region_marked)
+              fail($sformatf("second truncation marker in region %0d of frame %0d", current_region,
+                             frames_done));
+            else begin
+              region_marked                = 1'b1;
+              frame_marked[current_region] = 1'b1;
+              frame_kept[current_region]   = region_word_count;
+              region_word_count++;
+            end
+          end
           KIND_RESERVED:
             fail($sformatf("reserved frame code %04h", word));
           default: begin
             if (current_region < 0 || current_region > 7)
               fail($sformatf("cluster word %04h before a region header", word));
             else begin
+              if (region_marked)
+                fail($sformatf("cluster word %04h after the truncation marker in region %0d of frame %0d",
+                               word, current_region, frames_done));
               frame_words.push_back((current_region << 16) | int'(word));
               region_word_count++;
               out_words[current_region]++;
@@ -823,7 +977,12 @@
     current_region    = -1;
     region_word_count = 0;
     frame_size        = 1;
+    region_marked     = 1'b0;
     frame_words.delete();
+    for (int r = 0; r < REGIONS; r++) begin
+      frame_marked[r] = 1'b0;
+      frame_kept[r]   = 0;
+    end
     header_step[frames_done] = cycle;
     if (latency_id == frames_done) begin
       latency = int'(cycle - launch_step_of_id[frames_done]);
@@ -844,6 +1003,7 @@
     int key;
     int messages;
     bit fault_expected;
+    bit marked;
 
     id = frames_done;
     messages = 0;
@@ -854,8 +1014,18 @@
     total_frames++;
     decode_state = DECODE_IDLE;
 
-    if (flags[3] || flags[2])
-      fail($sformatf("frame %0d trailer flags %1h use reserved bits", id, flags));
+    marked = 1'b0;
+    for (int r = 0; r < REGIONS; r++)
+      if (frame_marked[r])
+        marked = 1'b1;
+    frame_flags[id] = flags;
+    if (marked)
+      truncated_frames++;
+    if (flags[3])
+      fail($sformatf("frame %0d trailer flags %1h use the reserved bit", id, flags));
+    if (flags[2] != marked)
+      fail($sformatf("frame %0d trailer flag 14 is %0d, but %0s region ends with the truncation marker",
+                     id, flags[2], marked ? "a" : "no"));
 
     if (first_lost_step >= 0 && cycle >= first_lost_step + 6) begin
       if (!flags[0])
@@ -886,6 +1056,8 @@
     foreach (entries[i])
       injected_count[entries[i] >> 10]++;
 
+    for (int r = 0; r < REGIONS; r++)
+      region_expected[r] = 0;
     for (int c = 0; c < COLUMNS; c++) begin
       if (!exempt(c) && column_scratch[c].size() != injected_count[c] && messages < 4) begin
         fail($sformatf("frame %0d: column %0d had %0d hits read of %0d", id, c,
@@ -893,6 +1065,7 @@
         messages++;
       end
       cluster_words(c, column_scratch[c], words);
+      region_expected[c / REGION_COLUMNS] += words.size();
       foreach (words[i]) begin
         key = ((c / REGION_COLUMNS) << 16) | words[i];
         if (expected.exists(key))
@@ -912,16 +1085,43 @@
       end
     end
     foreach (expected[k])
-      if (expected[k] > 0 && messages < 8) begin
+      if (expected[k] > 0 && messages < 8 && !frame_marked[k >> 16]) begin
         fail($sformatf("frame %0d region %0d: word %04h missing", id, k >> 16, k & 16'hFFFF));
         messages++;
       end
 
+    // dropped clusters leave the fill estimate with the frame
+    for (int r = 0; r < REGIONS; r++) begin
+      if (frame_marked[r]) begin
+        part_kept[id * REGIONS + r] = frame_kept[r];
+        out_words[r] += region_expected[r] - frame_kept[r];
+      end
+      truncation_checks(id, r);
+    end
+
     injected.delete(id);
     read_log.delete(id);
     fault_strobe.delete(id);
   endfunction
 
+  function automatic void truncation_checks(int id, int r);
+    int level;
+    level = strobe_level.exists(id) ? strobe_level[id] : -1;
+    if (frame_marked[r]) begin
+      if (!strobe_truncatable.exists(id) || !strobe_truncatable[id])
+        fail($sformatf("frame %0d region %0d truncated, but the mode was off for its strobe", id, r));
+      else if (level > MOST_HELD)
+        fail($sformatf("frame %0d region %0d truncated with ALMOST_FULL at %0d", id, r, level));
+      else if (strobe_alone.exists(id) && strobe_alone[id] && level >= 0 && region_expected[r] < level)
+        fail($sformatf("frame %0d region %0d truncated with %0d words, below ALMOST_FULL %0d, and no other strobe held",
+                       id, r, region_expected[r], level));
+    end
+    if (strobe_marker_alone.exists(id) && strobe_marker_alone[id] && !(frame_marked[r] && frame_kept[r] == 0))
+      fail($sformatf("frame %0d region %0d: %0s with ALMOST_FULL 0, expected the truncation marker alone",
+                     id, r, frame_marked[r] ? $sformatf("%0d words before the marker", frame_kept[r])
+                                            : "no marker"));
+  endfunction
+
   // ---------------------------------------------------------------- reg_clk step
 
   function automatic void reg_step();
@@ -963,6 +1163,15 @@
   // ---------------------------------------------------------------- register master
 
   function automatic void note_write_request(logic [5:0] address, logic [15:0] data);
+    if (address == ADDR_CONTROL) begin
+      control_in_flight = 1'b1;
+      control_value     = data[0];
+      loosen_pending(data[0], 1'b0);
+    end
+    if (address == ADDR_ALMOST_FULL) begin
+      level_in_flight = 1'b1;
+      loosen_pending(1'b0, 1'b1);
+    end
     if (address <= 6'h07)
       for (int b = 0; b < REGION_COLUMNS; b++)
         if (data[b])
@@ -972,6 +1181,16 @@
   function automatic void note_write_done(logic [5:0] address, logic [15:0] data);
     shadow[address] = data & register_field(address);
     repeat_pending[address] = 1'b0;
+    if (address == ADDR_ALMOST_FULL)
+      level_in_flight = 1'b0;
+    if (address == ADDR_CONTROL) begin
+      control_in_flight = 1'b0;
+      mode_settled_step = cycle;
+      // a strobe launched after reg_ack rose runs in the new mode
+      if (!data[0])
+        for (int i = matrix_strobes - 1; i >= 0 && strobe_edge.exists(i) && strobe_edge[i] > ack_edge_cycle; i--)
+          strobe_truncatable[i] = 1'b0;
+    end
     if (address <= 6'h07)
       for (int b = 0; b < REGION_COLUMNS; b++)
         if (data[b])
@@ -1271,6 +1490,16 @@
       "reset":      test_reset();
       "regreset":   test_register_resets();
       "workload":   test_workload();
+
+      "truncstart":    test_truncation_start();
+      "trunclevel":    test_truncation_level();
+      "truncbusy":     test_truncation_busy();
+      "truncmode":     test_truncation_mode_change();
+      "truncroom":     test_truncation_room();
+      "truncfault":    test_truncation_fault();
+      "truncreset":    test_truncation_reset();
+      "truncrandom":   test_truncation_random();
+      "truncworkload": test_workload(1'b1);
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
@@ -1912,7 +2141,7 @@
     for (int a = 6'h0B; a < 64; a++)
       register_write(6'(a), 16'(random_word()));
     register_write(ADDR_CONTROL, 16'hFFFF);
-    register_expect(ADDR_CONTROL, 16'h0000, "CONTROL with the truncation bit written");
+    register_expect(ADDR_CONTROL, 16'h0001, "CONTROL with every bit written");
     for (int a = 0; a <= 6'h0A; a++)
       register_check(6'(a));
     for (int a = 6'h0B; a < 64; a++)
@@ -2060,7 +2289,8 @@
   endtask
 
   // ---------------------------------------------------------------- test: sustained workload
-  task automatic test_workload();
+  task automatic test_workload(bit truncation = 1'b0);
+    int     level;
     int     first;
     int     last;
     int     run_first;
@@ -2070,6 +2300,11 @@
 
     watchdog_us = 1500.0;
     set_settle(16);
+    if (truncation) begin
+      if ($value$plusargs("level=%d", level))
+        set_level(level);
+      set_mode(1'b1);
+    end
     for (int i = 0; i < 24; i++)
       request_strobe(PATTERN_WORKLOAD);
     drain();
@@ -2099,6 +2334,9 @@
     cycles = trailer_step[last] - header_step[first] + 1;
     duty = real'(words) / real'(cycles);
     $display("workload: frames %0d to %0d, %0d words in %0d cycles", first, last, words, cycles);
+    if (truncation)
+      $display("workload: truncation mode, ALMOST_FULL %0d, %0d of %0d frames truncated",
+               shadow[ADDR_ALMOST_FULL], truncated_frames, frames_done);
     $display("FIGURE output_words_per_cycle %0.4f", duty);
     if (cycles < 1000)
       fail($sformatf("measured window of %0d cycles is too short", cycles));
@@ -2106,4 +2344,666 @@
       fail($sformatf("output words per cycle %0.4f below 0.99", duty));
   endtask
 
+  // ---------------------------------------------------------------- truncation helpers
+  task automatic set_mode(bit on);
+    register_write(ADDR_CONTROL, 16'(on));
+  endtask
+
+  task automatic set_level(int value);
+    register_write(ADDR_ALMOST_FULL, 16'(value));
+  endtask
+
+  // Column 0 alone in region 0 is read once in six cycles, and the frame builder waits on
+  // region 0 until its done event, so no other region drains meanwhile.
+  function automatic void stage_hold(int stage, int hits);
+    stage_run(stage, 0, 0, hits, 3);
+  endfunction
+
+  // hits three addresses apart, one cluster each
+  function automatic void stage_heavy(int stage, int region, int hits);
+    for (int b = 0; b < REGION_COLUMNS; b++)
+      stage_run(stage, REGION_COLUMNS * region + b, b, hits, 3);
+  endfunction
+
+  function automatic void stage_light(int stage, int region, int words);
+    for (int i = 0; i < words; i++)
+      stage_hit(stage, REGION_COLUMNS * region + i % REGION_COLUMNS, 100 + 10 * (i / REGION_COLUMNS));
+  endfunction
+
+  // words before the marker, or -1 for a part without it
+  function automatic int kept_words(int id, int region);
+    return part_kept.exists(id * REGIONS + region) ? part_kept[id * REGIONS + region] : -1;
+  endfunction
+
+  function automatic void expect_whole(int id, int region, string name);
+    if (id >= frames_done)
+      fail($sformatf("%s: frame %0d not sent", name, id));
+    else if (kept_words(id, region) >= 0)
+      fail($sformatf("%s: frame %0d region %0d truncated after %0d words, expected complete", name, id,
+                     region, kept_words(id, region)));
+  endfunction
+
+  function automatic void expect_truncated(int id, int region, int least, int most, string name);
+    int kept;
+    kept = kept_words(id, region);
+    if (id >= frames_done)
+      fail($sformatf("%s: frame %0d not sent", name, id));
+    else if (kept < 0)
+      fail($sformatf("%s: frame %0d region %0d complete, expected the truncation marker", name, id, region));
+    else if (kept < least || kept > most)
+      fail($sformatf("%s: frame %0d region %0d kept %0d words before the marker, expected %0d to %0d",
+                     name, id, region, kept, least, most));
+  endfunction
+
+  task automatic wait_reading(int column, int index, int reads);
+    int waited;
+    waited = 0;
+    while (!(column_strobe[column] == index && column_read_count[column] >= reads) && waited < 3000) begin
+      @(clk_stepped);
+      waited++;
+    end
+    if (waited >= 3000)
+      fail($sformatf("column %0d never read %0d hits of strobe %0d", column, reads, index));
+  endtask
+
+  // ---------------------------------------------------------------- test: truncation at the strobe start
+  task automatic test_truncation_start();
+    int first;
+    int stage;
+
+    watchdog_us = 1500.0;
+    set_settle(12);
+
+    // a level of 0 holds busy in the base mode, and the mode removes that term
+    set_level(0);
+    wait_cycles(6);
+    if (busy !== 1'b1)
+      fail("busy low with ALMOST_FULL 0 and the mode off");
+    set_mode(1'b1);
+    register_check(ADDR_CONTROL);
+    wait_cycles(2);
+    if (busy !== 1'b0)
+      fail("busy high in truncation mode with no strobe held");
+
+    // every region sends the marker alone
+    first = accepted_total;
+    hit_chance = 40;
+    hit_max    = 5;
+    for (int i = 0; i < 12; i++)
+      request_strobe((i % 4 == 3) ? PATTERN_EMPTY : PATTERN_RANDOM, -1, random_range(4, 40));
+    stage = new_stage();
+    stage_run(stage, random_range(0, COLUMNS - 1), 10, 60, 1);
+    stage_heavy(stage, random_range(0, REGIONS - 1), 4);
+    request_strobe(PATTERN_STAGED, stage);
+    wait_idle_builder();
+    for (int id = first; id < frames_done; id++)
+      if (size_of_frame[id] != 3 + 2 * REGIONS)
+        fail($sformatf("frame %0d holds %0d words with ALMOST_FULL 0, expected %0d", id, size_of_frame[id],
+                       3 + 2 * REGIONS));
+    $display("truncation start: %0d frames with the marker alone in every region", frames_done - first);
+
+    // above 256 words no region truncates, even past the stop level
+    set_level(random_range(257, 511));
+    stage = new_stage();
+    stage_hold(stage, 40);
+    stage_heavy(stage, 5, 18);
+    request_strobe(PATTERN_STAGED, stage);
+    for (int i = 0; i < 6; i++)
+      request_strobe(PATTERN_RANDOM, -1, random_range(4, 40));
+    wait_idle_builder();
+
+    // fewer words than the level, with no other strobe held
+    set_level(24);
+    for (int i = 0; i < 8; i++) begin
+      wait_idle_builder();
+      stage = new_stage();
+      for (int r = 0; r < REGIONS; r++)
+        stage_light(stage, r, (i == 0) ? 23 : random_range(0, 23));
+      request_strobe(PATTERN_STAGED, stage);
+    end
+    wait_idle_builder();
+    register_check(ADDR_CONTROL);
+  endtask
+
+  // ---------------------------------------------------------------- test: truncation in one and in several regions
+  task automatic test_truncation_level();
+    int level;
+    int first;
+    int stage;
+
+    watchdog_us = 1500.0;
+    set_settle(10);
+    level = random_range(40, 80);
+    set_level(level);
+    set_mode(1'b1);
+
+    // region 7 over the level while region 0 holds the frame builder
+    first = accepted_total;
+    stage = new_stage();
+    stage_hold(stage, 60);
+    stage_heavy(stage, 7, 8);
+    for (int r = 1; r < 7; r++)
+      stage_light(stage, r, random_range(0, level - 1));
+    request_strobe(PATTERN_STAGED, stage);
+
+    // region 7 starts the next two strobes at or above the level
+    stage = new_stage();
+    stage_light(stage, 7, 5);
+    stage_light(stage, 2, 3);
+    request_strobe(PATTERN_STAGED, stage);
+    request_strobe(PATTERN_EMPTY);
+    wait_idle_builder();
+    expect_truncated(first, 7, level, level + MARKER_LAG, "one region");
+    for (int r = 0; r < 7; r++)
+      expect_whole(first, r, "one region");
+    expect_truncated(first + 1, 7, 0, 0, "strobe started above the level");
+    expect_truncated(first + 2, 7, 0, 0, "empty strobe started above the level");
+    $display("truncation level %0d: region 7 kept %0d words", level, kept_words(first, 7));
+
+    // three regions over the level in one strobe
+    first = accepted_total;
+    stage = new_stage();
+    stage_hold(stage, 60);
+    stage_heavy(stage, 2, 8);
+    stage_heavy(stage, 4, 6);
+    stage_heavy(stage, 7, 10);
+    stage_light(stage, 1, random_range(0, level - 1));
+    stage_light(stage, 3, random_range(0, level - 1));
+    stage_light(stage, 5, random_range(0, level - 1));
+    stage_light(stage, 6, level - 1);
+    request_strobe(PATTERN_STAGED, stage);
+    wait_idle_builder();
+    for (int r = 0; r < REGIONS; r++)
+      if (r == 2 || r == 4 || r == 7)
+        expect_truncated(first, r, level, level + MARKER_LAG, "several regions");
+      else
+        expect_whole(first, r, "several regions");
+    $display("truncation level %0d: regions 2, 4 and 7 kept %0d, %0d and %0d words", level,
+             kept_words(first, 2), kept_words(first, 4), kept_words(first, 7));
+
+    // random traffic at a low level
+    set_level(random_range(8, 40));
+    hit_chance = 50;
+    hit_max    = 6;
+    for (int i = 0; i < 30; i++)
+      request_strobe(PATTERN_RANDOM, -1, random_range(4, 40));
+    drain();
+    $display("truncation level: %0d of %0d frames truncated", truncated_frames, frames_done);
+    register_check(ADDR_CONTROL);
+  endtask
+
+  // ---------------------------------------------------------------- test: busy in truncation mode
+  task automatic test_truncation_busy();
+    longint      busy_step;
+    longint      launch_steps[$];
+    int          slots;
+    int          first;
+    int          stage;
+    logic [15:0] status;
+
+    watchdog_us = 2500.0;
+
+    // STROBE_SLOTS from the trigger, with the mode off and the buffers empty
+    set_settle(255);
+    hit_chance = 20;
+    hit_max    = 3;
+    for (int i = 0; i < 24; i++)
+      request_strobe(PATTERN_RANDOM);
+    launch_steps = {};
+    for (int t = 0; t < 120; t++) begin
+      @(clk_stepped);
+      if (strobe)
+        launch_steps.push_back(cycle);
+    end
+    request_queue.delete();
+    slots = launch_steps.size() - 1;
+    if (slots < 4 || slots > 16) begin
+      fail($sformatf("trigger stopped after %0d strobes with the mode off", slots + 1));
+      return;
+    end
+    drain(5000);
+    slots_known = slots;
+    $display("truncation busy: STROBE_SLOTS is %0d", slots);
+
+    // full buffers in truncation mode: busy waits for the slots
+    set_settle(10);
+    set_level(4);
+    set_mode(1'b1);
+    wait_idle_builder();
+    first = accepted_total;
+    stage = new_stage();
+    stage_hold(stage, 100);
+    for (int r = 1; r < REGIONS; r++)
+      stage_heavy(stage, r, 3);
+    request_strobe(PATTERN_STAGED, stage);
+    for (int i = 0; i < 24; i++)
+      request_strobe(PATTERN_RANDOM);
+    busy_step = -1;
+    launch_steps = {};
+    for (int t = 0; t < 200; t++) begin
+      @(clk_stepped);
+      if (strobe)
+        launch_steps.push_back(cycle);
+      if (busy_step < 0 && busy === 1'b1)
+        busy_step = cycle;
+    end
+    request_queue.delete();
+    $display("truncation busy: %0d strobes launched before the trigger stopped, busy first seen at cycle %0d",
+             launch_steps.size(), busy_step);
+    if (launch_steps.size() != slots + 1)
+      fail($sformatf("truncation mode: %0d strobes launched before the trigger stopped, expected %0d",
+                     launch_steps.size(), slots + 1));
+    else if (busy_step != launch_steps[slots - 1] + 3)
+      fail($sformatf("truncation mode: busy seen at cycle %0d, expected 3 edges after strobe %0d at cycle %0d",
+                     busy_step, slots, launch_steps[slots - 1]));
+
+    register_read(ADDR_STATUS, status);
+    if (int'(status[8:4]) != slots + 1 || status[1] !== 1'b1 || status[0] !== 1'b0)
+      fail($sformatf("STATUS %04h with the spare slot taken in truncation mode, expected %0d slots and busy",
+                     status, slots + 1));
+
+    // a trigger that ignores busy loses its strobes
+    request_strobe(PATTERN_RANDOM, -1, MIN_STROBE_SPACE, 1'b1, 1'b1);
+    request_strobe(PATTERN_RANDOM, -1, MIN_STROBE_SPACE, 1'b1, 1'b1);
+    wait_launched();
+    wait_cycles(4);
+    register_read(ADDR_STATUS, status);
+    if (status[0] !== 1'b1 || int'(status[8:4]) != slots + 1)
+      fail($sformatf("STATUS %04h after two lost strobes in truncation mode", status));
+    register_expect(ADDR_LOST_COUNT, 16'd2, "LOST_COUNT");
+
+    // busy falls once fewer than STROBE_SLOTS strobes are held
+    busy_step = -1;
+    for (int t = 0; t < 3000 && busy_step < 0; t++) begin
+      @(clk_stepped);
+      if (busy === 1'b0)
+        busy_step = cycle;
+    end
+    drain(5000);
+    if (busy_step < 0 || !trailer_step.exists(first + 1))
+      fail("truncation mode: busy never fell after the spare slot was taken");
+    else
+      $display("truncation busy: busy fell at cycle %0d, trailers of frames %0d and %0d left at cycles %0d and %0d",
+               busy_step, first, first + 1, trailer_step[first], trailer_step[first + 1]);
+    for (int id = first + 1; id <= first + slots; id++)
+      for (int r = 1; r < REGIONS; r++)
+        expect_truncated(id, r, 0, 0, "strobe started above the level");
+    final_registers();
+
+    // rst_n clears CONTROL with the lost flag
+    apply_rst(RST_MIN_CYCLES);
+    set_settle(16);
+    register_expect(ADDR_CONTROL, 16'h0000, "CONTROL after rst_n");
+    register_expect(ADDR_LOST_COUNT, 16'h0000, "LOST_COUNT");
+    for (int i = 0; i < 3; i++)
+      request_strobe(PATTERN_RANDOM);
+  endtask
+
+  // ---------------------------------------------------------------- test: CONTROL written in traffic
+  task automatic test_truncation_mode_change();
+    int stage;
+    int column;
+    int set_index;
+    int clear_index;
+    bit reading;
+
+    watchdog_us = 2500.0;
+    set_settle(8);
+    hit_chance = 15;
+    hit_max    = 3;
+
+    // Level 0 holds busy with the mode off, so the trigger ignores busy. The strobes are spaced
+    // so that no more than three are held.
+    set_level(0);
+    busy_expected = 1;
+    column = REGION_COLUMNS * 2 + random_range(0, 15);
+    for (int i = 0; i < 3; i++)
+      request_strobe(PATTERN_RANDOM, -1, random_range(60, 80), 1'b1);
+    stage = new_stage();
+    stage_run(stage, column, 0, 30, 3);
+    request_strobe(PATTERN_STAGED, stage, 70, 1'b1);
+    for (int i = 0; i < 5; i++)
+      request_strobe(PATTERN_RANDOM, -1, random_range(60, 80), 1'b1);
+    while (request_queue.size() > 5)
+      @(clk_stepped);
+    set_index = matrix_strobes - 1;
+    wait_reading(column, set_index, 5);
+
+    // set while region 2 reads the long strobe
+    busy_expected = -1;
+    set_mode(1'b1);
+    reading = column_strobe[column] == set_index && column_read_count[column] < 30;
+    wait_launched();
+    wait_cycles(random_range(50, 150));
+
+    // cleared while region 2 reads a strobe that every region truncated at its start
+    stage = new_stage();
+    stage_run(stage, column, 0, 30, 3);
+    request_strobe(PATTERN_STAGED, stage, 70, 1'b1);
+    for (int i = 0; i < 5; i++)
+      request_strobe(PATTERN_RANDOM, -1, random_range(60, 80), 1'b1);
+    while (request_queue.size() > 5)
+      @(clk_stepped);
+    clear_index = matrix_strobes - 1;
+    wait_reading(column, clear_index, 5);
+    set_mode(1'b0);
+    busy_expected = 1;
+    drain();
+    busy_expected = -1;
+
+    if (reading)
+      expect_truncated(set_index, 2, 0, 30, "mode set while the region reads");
+    else
+      fail("the long strobe ended before the mode was set");
+    for (int r = 0; r < REGIONS; r++) begin
+      if (r != 2)
+        expect_whole(set_index, r, "mode set after the region ended the strobe");
+      expect_truncated(clear_index, r, 0, 0, "mode cleared after the strobe started");
+    end
+    $display("mode change: region 2 kept %0d words of strobe %0d", kept_words(set_index, 2), set_index);
+
+    set_level(int'(RESET_ALMOST_FULL));
+    for (int i = 0; i < 3; i++)
+      request_strobe(PATTERN_RANDOM);
+    drain();
+    register_check(ADDR_CONTROL);
+  endtask
+
+  // ---------------------------------------------------------------- test: room for the marker near the stop level
+  task automatic test_truncation_room();
+    int levels[7];
+    int first;
+    int stage;
+    int words;
+
+    watchdog_us = 2500.0;
+    levels = '{STOP_LEVEL + 1, 220, 223, 236, MOST_HELD, MOST_HELD + 1, 256};
+    set_settle(10);
+    set_mode(1'b1);
+    foreach (levels[i]) begin
+      wait_idle_builder();
+      set_level(levels[i]);
+      first = accepted_total;
+      stage = new_stage();
+      stage_hold(stage, 70);
+
+      // With 224 words the last reads come below the stop level, and the sixteen open
+      // clusters then close together, which takes the fill level above it.
+      if (levels[i] == 220 || levels[i] == 223) begin
+        stage_heavy(stage, 7, 14);
+        words = 16 * 14;
+      end else begin
+        stage_heavy(stage, 7, 20);
+        words = 16 * 20;
+      end
+      request_strobe(PATTERN_STAGED, stage);
+      stage = new_stage();
+      stage_light(stage, 7, 3);
+      request_strobe(PATTERN_STAGED, stage);
+      request_strobe(PATTERN_EMPTY);
+      wait_idle_builder();
+      if (kept_words(first, 7) >= 0)
+        expect_truncated(first, 7, levels[i], levels[i] + MARKER_LAG, "stop level");
+      if (levels[i] >= 236) begin
+        expect_whole(first + 1, 7, "strobe after the drain");
+        expect_whole(first + 2, 7, "empty strobe after the drain");
+      end
+      $display("truncation room: ALMOST_FULL %0d, region 7 kept %0d of %0d words", levels[i],
+               kept_words(first, 7), words);
+    end
+    register_check(ADDR_CONTROL);
+  endtask
+
+  // ---------------------------------------------------------------- test: faulty and masked columns
+  task automatic test_truncation_fault();
+    int          stage;
+    int          targets[REGIONS];
+    bit          set_stuck[REGIONS];
+    int          last;
+    int          pending;
+    int          waited;
+    int          target;
+    int          first;
+    int          column_list[$];
+    logic [15:0] status;
+
+    watchdog_us = 2000.0;
+    for (int mode = 1; mode <= 2; mode++) begin
+      set_settle(10);
+      set_level(0);
+      set_mode(1'b1);
+      hit_chance = 40;
+      hit_max    = 4;
+      request_strobe(PATTERN_RANDOM);
+      wait_idle_builder();
+
+      // one stuck column in every region of a strobe that every region truncates
+      stage = new_stage();
+      for (int r = 0; r < REGIONS; r++) begin
+        targets[r]   = REGION_COLUMNS * r + random_range(0, 15);
+        set_stuck[r] = 1'b0;
+        stage_run(stage, targets[r], random_range(100, 300), 8, 40);
+      end
+      for (int c = 0; c < COLUMNS; c++)
+        if (c % REGION_COLUMNS != targets[c / REGION_COLUMNS] % REGION_COLUMNS && random_range(0, 2) == 0)
+          stage_run(stage, c, random_range(0, 900), random_range(1, 5), random_range(1, 3));
+      first = accepted_total;
+      request_strobe(PATTERN_STAGED, stage);
+      wait_launched();
+
+      pending = REGIONS;
+      waited  = 0;
+      while (pending > 0 && waited < 2000) begin
+        @(clk_stepped);
+        waited++;
+        for (int r = 0; r < REGIONS; r++) begin
+          if (set_stuck[r] || column_read_count[targets[r]] < 2)
+            continue;
+          last = column_last_read[targets[r]];
+          case (r % 4)
+            0: stuck_address[targets[r]] = last;
+            1: stuck_address[targets[r]] = random_range(0, last - 1);
+            2: stuck_address[targets[r]] = last + 1;
+            default: stuck_address[targets[r]] = 1023;
+          endcase
+          stuck_mode[targets[r]] = mode;
+          column_stuck_ever[targets[r]] = 1'b1;
+          set_stuck[r] = 1'b1;
+          pending--;
+        end
+      end
+      if (pending > 0)
+        fail($sformatf("%0d stuck columns never read twice", pending));
+      drain();
+      for (int r = 0; r < REGIONS; r++)
+        if (!column_faulty[targets[r]])
+          fail($sformatf("stuck column %0d never read out of order", targets[r]));
+      if (first < frames_done && frame_flags[first][2:1] != 2'b11)
+        fail($sformatf("frame %0d trailer flags %1h, expected fault and truncated", first, frame_flags[first]));
+
+      for (int i = 0; i < 4; i++)
+        request_strobe(PATTERN_RANDOM, -1, random_range(4, 40));
+      drain();
+      fault_registers();
+      register_read(ADDR_STATUS, status);
+      if (status[2] !== 1'b1)
+        fail($sformatf("STATUS %04h lacks the faulty column bit", status));
+      set_level(int'(RESET_ALMOST_FULL));
+      final_registers();
+
+      apply_rst(RST_MIN_CYCLES);
+      fault_registers();
+      register_expect(ADDR_CONTROL, 16'h0000, "CONTROL after rst_n");
+    end
+
+    // a mask written while its region has truncated the strobe
+    set_settle(10);
+    set_level(8);
+    set_mode(1'b1);
+    target = REGION_COLUMNS * 5 + random_range(0, 15);
+    stage = new_stage();
+    stage_hold(stage, 50);
+    stage_run(stage, target, 0, 40, 3);
+    for (int b = 0; b < REGION_COLUMNS; b++)
+      if (REGION_COLUMNS * 5 + b != target)
+        stage_run(stage, REGION_COLUMNS * 5 + b, 500, 2, 3);
+    first = accepted_total;
+    request_strobe(PATTERN_STAGED, stage);
+    wait_launched();
+    wait_reading(target, matrix_strobes - 1, 20);
+    column_list = {target};
+    write_mask_bits(column_list);
+    drain();
+    expect_truncated(first, 5, 8, 8 + MARKER_LAG, "mask in a truncated strobe");
+    for (int i = 0; i < 3; i++)
+      request_strobe(PATTERN_RANDOM);
+  endtask
+
+  // ---------------------------------------------------------------- test: resets in truncation mode
+  // a strobe at level 0 shows which mode stands
+  task automatic probe_mode(string name);
+    int stage;
+    int id;
+    set_level(0);
+    id = accepted_total;
+    stage = new_stage();
+    stage_light(stage, 3, 4);
+    request_strobe(PATTERN_STAGED, stage, MIN_STROBE_SPACE, 1'b1);
+    drain();
+    if (mode_on())
+      expect_truncated(id, 3, 0, 0, name);
+    else
+      expect_whole(id, 3, name);
+    set_level(int'(RESET_ALMOST_FULL));
+  endtask
+
+  task automatic test_truncation_reset();
+    int     offsets[9];
+    int     stage;
+    int     first;
+    longint launch;
+    int     waited;
+    longint start_cycle;
+    int     write_cycles;
+
+    watchdog_us = 4000.0;
+
+    // rst_n before the marker, near it, while the frame is sent and at its end
+    offsets = '{4, 14, 24, 32, 40, 60, 120, 180, -1};
+    for (int point = 0; point < 11; point++) begin
+      set_settle(10);
+      set_level(20);
+      set_mode(1'b1);
+      stage = new_stage();
+      stage_hold(stage, 30);
+      stage_heavy(stage, 6, 5);
+      request_strobe(PATTERN_STAGED, stage);
+      wait_launched();
+      launch = last_launch_step;
+      if (point < 8) begin
+        while (cycle < launch + offsets[point])
+          @(clk_stepped);
+      end else begin
+        waited = 0;
+        while (marker_seen_step < launch && waited < 2000) begin
+          @(clk_stepped);
+          waited++;
+        end
+        if (waited >= 2000)
+          fail("truncation reset: no marker sent");
+        wait_cycles(point - 8);
+      end
+      $display("truncation reset: rst_n %0d cycles after the launch, %0d frames done", cycle + 1 - launch,
+               frames_done);
+      apply_rst(RST_MIN_CYCLES);
+      settle_matrix = int'(RESET_SETTLE);
+      register_expect(ADDR_CONTROL, 16'h0000, "CONTROL after rst_n");
+
+      // the same strobe after the reset, in the base mode
+      first = accepted_total;
+      stage = new_stage();
+      stage_hold(stage, 30);
+      stage_heavy(stage, 6, 5);
+      request_strobe(PATTERN_STAGED, stage);
+      wait_idle_builder();
+      expect_whole(first, 6, "first strobe after rst_n");
+    end
+
+    // rst_n at each reg_clk cycle of a CONTROL write, early and late in the cycle
+    for (int k = 0; k <= 9; k++) begin
+      for (int variant = 0; variant < 2; variant++) begin
+        settle_matrix = int'(RESET_SETTLE);
+        if (mode_on())
+          set_mode(1'b0);
+        fork
+          set_mode(1'b1);
+          begin
+            while (!reg_req)
+              @(reg_stepped);
+            wait_reg_cycles(k);
+            if (variant == 1)
+              wait_cycles(3);
+            rst_assert_time = $realtime;
+            rst_hold        = RST_MIN_CYCLES;
+            rst_n           = 1'b0;
+          end
+        join
+        wait_rst_release();
+        settle_matrix = int'(RESET_SETTLE);
+        register_check(ADDR_CONTROL);
+        $display("truncation reset: rst_n %0d reg_clk cycles into a CONTROL write, CONTROL %04h at cycle %0d",
+                 k, shadow[ADDR_CONTROL], cycle);
+        probe_mode($sformatf("rst_n %0d reg_clk cycles into a CONTROL write", k));
+      end
+    end
+
+    // reg_rst_n alone at each clk cycle of a CONTROL write, and CONTROL kept over it
+    start_cycle = cycle;
+    set_mode(1'b0);
+    write_cycles = int'(cycle - start_cycle);
+    for (int k = 0; k <= write_cycles + 2; k++) begin
+      fork
+        set_mode(1'(k % 2));
+        begin
+          while (!reg_req)
+            @(clk_stepped);
+          wait_cycles(k);
+          reg_rst_assert_time = $realtime;
+          reg_rst_hold        = REG_RST_MIN;
+          reg_rst_n           = 1'b0;
+        end
+      join
+      register_check(ADDR_CONTROL);
+    end
+    set_mode(1'b1);
+    reg_rst_assert_time = $realtime;
+    reg_rst_hold        = REG_RST_MIN;
+    reg_rst_n           = 1'b0;
+    wait_rst_release();
+    register_check(ADDR_CONTROL);
+    probe_mode("CONTROL after reg_rst_n alone");
+    set_mode(1'b0);
+  endtask
+
+  // ---------------------------------------------------------------- test: random traffic in truncation mode
+  task automatic test_truncation_random();
+    int levels[4];
+    watchdog_us = 2000.0;
+    levels = '{1, 16, 48, 96};
+    set_settle(random_range(0, 24));
+    set_mode(1'b1);
+    hit_chance = 50;
+    hit_max    = 6;
+    foreach (levels[i]) begin
+      set_level(levels[i]);
+      for (int s = 0; s < 12; s++)
+        request_strobe(PATTERN_RANDOM, -1, random_range(4, 30));
+      wait_idle_builder();
+    end
+    $display("truncation random: %0d of %0d frames truncated", truncated_frames, frames_done);
+    if (truncated_frames == 0)
+      fail("no frame truncated in random traffic at low levels");
+    register_check(ADDR_CONTROL);
+  endtask
+
 endmodule
diff -ruN a/tb/rdo_tb_pkg.sv b/tb/rdo_tb_pkg.sv
--- a/tb/rdo_tb_pkg.sv
+++ b/tb/rdo_tb_pkg.sv
@@ -12,6 +12,12 @@
   localparam int MIN_STROBE_SPACE = 4;
   localparam int RST_MIN_CYCLES   = 8;
   localparam int REG_RST_MIN      = 3;
+  localparam int STOP_LEVEL       = 216;
+  localparam int MOST_HELD        = 252;
+
+  // Words that can still be written between the fill level reaching ALMOST_FULL and the marker,
+  // through the registered fill level and the registered almost-full flag.
+  localparam int MARKER_LAG       = 4;
 
   // ---------------------------------------------------------------- register map
   localparam logic [5:0] ADDR_MASK0        = 6'h00;
@@ -29,12 +35,14 @@
 
   // ---------------------------------------------------------------- frame words
   localparam logic [15:0] WORD_HEADER = 16'h0FFD;
+  localparam logic [15:0] WORD_MARKER = 16'h0FFA;
 
   typedef enum int {
     KIND_CLUSTER,
     KIND_HEADER,
     KIND_REGION,
     KIND_TRAILER,
+    KIND_MARKER,
     KIND_RESERVED
   } word_kind_t;
 
@@ -45,6 +53,8 @@
       return KIND_TRAILER;
     if (word == WORD_HEADER)
       return KIND_HEADER;
+    if (word == WORD_MARKER)
+      return KIND_MARKER;
     if (word[11:2] == 10'h3FF && word[1:0] != 2'b00)
       return KIND_RESERVED;
     if (word[11:2] == 10'h3FE && word[1])
@@ -60,6 +70,8 @@
       return 16'h00FF;
     if (address == ADDR_ALMOST_FULL)
       return 16'h01FF;
+    if (address == ADDR_CONTROL)
+      return 16'h0001;
     return 16'h0000;
   endfunction
 
