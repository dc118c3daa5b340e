diff -ruN a/rtl/frame_builder.sv b/rtl/frame_builder.sv
--- a/rtl/frame_builder.sv
+++ b/rtl/frame_builder.sv
@@ -30,6 +30,7 @@
   localparam logic [15:0] STROBE_HEADER = 16'h0FFD;
   localparam logic [11:0] REGION_CODE   = 12'hFFE;
   localparam logic [11:0] TRAILER_CODE  = 12'hFFF;
+  localparam logic [15:0] TRUNCATION    = 16'h0FFA;
 
   typedef enum logic [1:0] {
     SEND_HEADER  = 2'd0,
@@ -257,6 +258,31 @@
     end
   end
 
+  // ---------------------------------------------------------------- truncated flag
+  // The trailer is pushed before the last read of its frame returns, so the
+  // truncated flag is added as the words leave. Words leave in frame order,
+  // and a marker always leaves ahead of its trailer. The word after a strobe
+  // header is the ID, whatever its value, and is never taken for a code.
+  logic [15:0] head_word;
+  logic        head_trailer;
+  logic        head_marker;
+  logic        next_is_id;
+  logic        frame_truncated;
+
+  assign head_word    = entry_word[buffer_head];
+  assign head_trailer = ~next_is_id & (head_word[11:0] == TRAILER_CODE);
+  assign head_marker  = ~next_is_id & (head_word == TRUNCATION);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      next_is_id      <= 1'b0;
+      frame_truncated <= 1'b0;
+    end else if (pop) begin
+      next_is_id      <= ~next_is_id & (head_word == STROBE_HEADER);
+      frame_truncated <= ~head_trailer & (frame_truncated | head_marker);
+    end
+  end
+
   // ---------------------------------------------------------------- output registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -264,7 +290,7 @@
       ser_data  <= '0;
     end else begin
       ser_valid <= pop;
-      ser_data  <= pop ? entry_word[buffer_head] : 16'h0000;
+      ser_data  <= pop ? (head_word | {1'b0, head_trailer & frame_truncated, 14'd0}) : 16'h0000;
     end
   end
 
diff -ruN a/rtl/rdo_periphery.sv b/rtl/rdo_periphery.sv
--- a/rtl/rdo_periphery.sv
+++ b/rtl/rdo_periphery.sv
@@ -72,6 +72,7 @@
   logic [127:0] column_mask;
   logic [7:0]   settle_cycles;
   logic [8:0]   almost_full_level;
+  logic         truncation_mode;
   logic [127:0] column_faulty;
 
   // ---------------------------------------------------------------- regions
@@ -103,6 +104,7 @@
       .mtx_read          (mtx_read[16*r +: 16]),
       .mask              (column_mask[16*r +: 16]),
       .almost_full_level (almost_full_level),
+      .truncation_mode   (truncation_mode),
       .strobe_ready      (strobe_ready),
       .read_enable       (read_enable[r]),
       .read_data         (read_data[16*r +: 16]),
@@ -134,28 +136,29 @@
   strobe_manager #(
     .STROBE_SLOTS (STROBE_SLOTS)
   ) u_strobe_manager (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .strobe        (strobe),
-    .busy          (busy),
-    .settle_cycles (settle_cycles),
-    .strobe_ready  (strobe_ready),
-    .write_event   (write_event),
-    .done_event    (done_event),
-    .done_fault    (done_fault),
-    .almost_full   (almost_full),
-    .slot_valid    (slot_valid),
-    .slot_id       (slot_id),
-    .slot_done     (slot_done),
-    .slot_has_word (slot_has_word),
-    .slot_fault    (slot_fault),
-    .word_taken    (word_taken),
-    .word_region   (word_region),
-    .slot_release  (slot_release),
-    .lost_flag     (lost_flag),
-    .slots_held    (slots_held),
-    .strobe_count  (strobe_count),
-    .lost_count    (lost_count)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .strobe          (strobe),
+    .busy            (busy),
+    .settle_cycles   (settle_cycles),
+    .truncation_mode (truncation_mode),
+    .strobe_ready    (strobe_ready),
+    .write_event     (write_event),
+    .done_event      (done_event),
+    .done_fault      (done_fault),
+    .almost_full     (almost_full),
+    .slot_valid      (slot_valid),
+    .slot_id         (slot_id),
+    .slot_done       (slot_done),
+    .slot_has_word   (slot_has_word),
+    .slot_fault      (slot_fault),
+    .word_taken      (word_taken),
+    .word_region     (word_region),
+    .slot_release    (slot_release),
+    .lost_flag       (lost_flag),
+    .slots_held      (slots_held),
+    .strobe_count    (strobe_count),
+    .lost_count      (lost_count)
   );
 
   // ---------------------------------------------------------------- frame builder
@@ -219,6 +222,7 @@
     .column_mask       (column_mask),
     .settle_cycles     (settle_cycles),
     .almost_full_level (almost_full_level),
+    .truncation_mode   (truncation_mode),
     .lost_flag         (lost_flag),
     .busy              (busy),
     .slots_held        (slots_held),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -19,6 +19,7 @@
   output logic [127:0]               column_mask,
   output logic [7:0]                 settle_cycles,
   output logic [8:0]                 almost_full_level,
+  output logic                       truncation_mode,
 
   input  logic                       lost_flag,
   input  logic                       busy,
@@ -33,6 +34,7 @@
 
   localparam logic [5:0] ADDRESS_SETTLE       = 6'h08;
   localparam logic [5:0] ADDRESS_ALMOST_FULL  = 6'h09;
+  localparam logic [5:0] ADDRESS_CONTROL      = 6'h0A;
   localparam logic [5:0] ADDRESS_STATUS       = 6'h0B;
   localparam logic [5:0] ADDRESS_STROBE_COUNT = 6'h0C;
   localparam logic [5:0] ADDRESS_LOST_COUNT   = 6'h0D;
@@ -64,10 +66,12 @@
   logic [REGIONS-1:0]  mask_write;
   logic                settle_write;
   logic                almost_full_write;
+  logic                control_write;
 
   assign write_access      = access & xfer_we;
   assign settle_write      = write_access & (xfer_addr == ADDRESS_SETTLE);
   assign almost_full_write = write_access & (xfer_addr == ADDRESS_ALMOST_FULL);
+  assign control_write     = write_access & (xfer_addr == ADDRESS_CONTROL);
 
   for (genvar r = 0; r < REGIONS; r++) begin : g_mask_write
     assign mask_write[r] = write_access & (xfer_addr == 6'(r));
@@ -151,6 +155,17 @@
     end
   end
 
+  // ---------------------------------------------------------------- control
+  // A plain enable flop rather than a gated group, so that the register
+  // needs no clock gate of its own on the existing tree.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      truncation_mode <= 1'b0;
+    end else if (control_write) begin
+      truncation_mode <= xfer_wdata[0];
+    end
+  end
+
   // ---------------------------------------------------------------- read value
   logic [15:0] status_word;
   logic [4:0]  held_field;
@@ -169,6 +184,8 @@
       read_value = {8'd0, settle_cycles};
     end else if (xfer_addr == ADDRESS_ALMOST_FULL) begin
       read_value = {7'd0, almost_full_level};
+    end else if (xfer_addr == ADDRESS_CONTROL) begin
+      read_value = {15'd0, truncation_mode};
     end else if (xfer_addr == ADDRESS_STATUS) begin
       read_value = status_word;
     end else if (xfer_addr == ADDRESS_STROBE_COUNT) begin
diff -ruN a/rtl/region_unit.sv b/rtl/region_unit.sv
--- a/rtl/region_unit.sv
+++ b/rtl/region_unit.sv
@@ -12,6 +12,7 @@
 
   input  logic [15:0]  mask,
   input  logic [8:0]   almost_full_level,
+  input  logic         truncation_mode,
   input  logic         strobe_ready,
   input  logic         read_enable,
   output logic [15:0]  read_data,
@@ -25,6 +26,8 @@
 
   localparam int STOP_LEVEL = 216;
 
+  localparam logic [15:0] TRUNCATION_MARKER = 16'h0FFA;
+
   // ---------------------------------------------------------------- unit connections
   logic        reading;
   logic        strobe_start;
@@ -41,6 +44,9 @@
   logic        write_idle;
   logic        below_stop;
   logic [8:0]  fill_level;
+  logic        marker_write;
+  logic        store_request;
+  logic [15:0] store_word;
 
   // ---------------------------------------------------------------- mask hop
   // The mask registers sit in the central column, up to 2.9 mm away, so the
@@ -99,8 +105,8 @@
   region_buffer u_buffer (
     .clk               (clk),
     .rst_n             (rst_n),
-    .write_request     (write_request),
-    .write_word        (write_word),
+    .write_request     (store_request),
+    .write_word        (store_word),
     .read_enable       (read_enable),
     .almost_full_level (almost_full_level),
     .read_data         (read_data),
@@ -133,30 +139,47 @@
     end
   end
 
+  // ---------------------------------------------------------------- truncation
+  // The marker takes the write slot of its cycle, and every cluster that the
+  // writer takes from then to the end of the strobe is dropped. Reads go on,
+  // so the columns are still cleared and checked.
+  logic strobe_truncated;
+
+  assign marker_write  = truncation_mode & reading & almost_full & ~strobe_truncated;
+  assign store_request = marker_write | (write_request & ~strobe_truncated);
+  assign store_word    = marker_write ? TRUNCATION_MARKER : write_word;
+
   // ---------------------------------------------------------------- strobe sequence
   logic columns_quiet;
   logic strobe_end;
   logic strobe_fault;
+  logic start_room;
 
   assign columns_quiet = &(column_mask | faulty | (~column_valid & column_idle));
-  assign strobe_end    = reading & columns_quiet & ~grant_valid & clusters_empty & write_idle;
+  assign strobe_end    = reading & columns_quiet & ~grant_valid & clusters_empty & write_idle & ~marker_write;
+
+  // In truncation mode every strobe may add a marker, even an empty one, so
+  // a region at the stop level waits for room before it starts the next.
+  assign start_room = below_stop | ~truncation_mode;
 
   // done_event also sets the read lines of the advance pulse at the next
   // edge. A strobe starts only when every column is out of recovery, which
   // covers that pulse.
-  assign strobe_start = ~reading & ~done_event & (&column_idle) & ((ready_count != 5'd0) | ready_seen);
+  assign strobe_start = ~reading & ~done_event & (&column_idle) & ((ready_count != 5'd0) | ready_seen) & start_room;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      reading      <= 1'b0;
-      done_event   <= 1'b0;
-      done_fault   <= 1'b0;
-      strobe_fault <= 1'b0;
+      reading          <= 1'b0;
+      done_event       <= 1'b0;
+      done_fault       <= 1'b0;
+      strobe_fault     <= 1'b0;
+      strobe_truncated <= 1'b0;
     end else begin
-      reading      <= strobe_start | (reading & ~strobe_end);
-      done_event   <= strobe_end;
-      done_fault   <= strobe_end & strobe_fault;
-      strobe_fault <= ~strobe_start & (strobe_fault | fault_marked);
+      reading          <= strobe_start | (reading & ~strobe_end);
+      done_event       <= strobe_end;
+      done_fault       <= strobe_end & strobe_fault;
+      strobe_fault     <= ~strobe_start & (strobe_fault | fault_marked);
+      strobe_truncated <= ~strobe_start & (strobe_truncated | marker_write);
     end
   end
 
diff -ruN a/rtl/strobe_manager.sv b/rtl/strobe_manager.sv
--- a/rtl/strobe_manager.sv
+++ b/rtl/strobe_manager.sv
@@ -12,6 +12,7 @@
   input  logic                       strobe,
   output logic                       busy,
   input  logic [7:0]                 settle_cycles,
+  input  logic                       truncation_mode,
   output logic                       strobe_ready,
 
   input  logic [7:0]                 write_event,
@@ -283,11 +284,13 @@
   assign slot_id    = strobe_count - 16'(held_count);
 
   // ---------------------------------------------------------------- busy
+  // In truncation mode a full region truncates its strobe instead of
+  // holding the trigger, so only the slot term remains.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= 1'b1;
     end else begin
-      busy <= (held_count >= SLOT_COUNT_BITS'(STROBE_SLOTS)) | (|almost_full_q);
+      busy <= (held_count >= SLOT_COUNT_BITS'(STROBE_SLOTS)) | (|almost_full_q & ~truncation_mode);
     end
   end
 
