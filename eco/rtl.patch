diff -ruN a/rtl/frame_builder.sv b/rtl/frame_builder.sv
--- a/rtl/frame_builder.sv
+++ b/rtl/frame_builder.sv
@@ -31,6 +31,7 @@
   localparam logic [15:0] STROBE_HEADER = 16'h0FFD;
   localparam logic [11:0] REGION_CODE   = 12'hFFE;
   localparam logic [11:0] TRAILER_CODE  = 12'hFFF;
+  localparam logic [15:0] TRUNCATION    = 16'h0FFA;
 
   typedef enum logic [1:0] {
     SEND_HEADER  = 2'd0,
@@ -258,6 +259,38 @@
     end
   end
 
+  // ---------------------------------------------------------------- output word
+  // The output register's input is a patch point for the layout ECO. Only
+  // bit 14 changes, and the flag logic reads the base word.
+  (* keep *) logic [15:0] eco_base_output_word;
+  (* keep *) logic [15:0] eco_output_word;
+
+  assign eco_base_output_word = pop ? entry_word[buffer_head] : 16'h0000;
+
+  // ---------------------------------------------------------------- truncated flag
+  // The trailer is pushed before the last read of its frame returns, so the
+  // flag is added as the words leave. The word after a strobe header is the
+  // ID, whatever its value, and is never taken for a code.
+  logic output_trailer;
+  logic output_marker;
+  logic next_is_id;
+  logic frame_truncated;
+
+  assign output_trailer = ~next_is_id & (eco_base_output_word[11:0] == TRAILER_CODE);
+  assign output_marker  = ~next_is_id & (eco_base_output_word == TRUNCATION);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      next_is_id      <= 1'b0;
+      frame_truncated <= 1'b0;
+    end else if (pop) begin
+      next_is_id      <= ~next_is_id & (eco_base_output_word == STROBE_HEADER);
+      frame_truncated <= ~output_trailer & (frame_truncated | output_marker);
+    end
+  end
+
+  assign eco_output_word = eco_base_output_word | {1'b0, output_trailer & frame_truncated, 14'd0};
+
   // ---------------------------------------------------------------- output registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -265,7 +298,7 @@
       ser_data  <= '0;
     end else begin
       ser_valid <= pop;
-      ser_data  <= pop ? entry_word[buffer_head] : 16'h0000;
+      ser_data  <= eco_output_word;
     end
   end
 
diff -ruN a/rtl/rdo_periphery.sv b/rtl/rdo_periphery.sv
--- a/rtl/rdo_periphery.sv
+++ b/rtl/rdo_periphery.sv
@@ -69,6 +69,7 @@
   logic [127:0] column_mask;
   logic [7:0]   settle_cycles;
   logic [8:0]   almost_full_level;
+  logic         truncation_mode;
   logic [127:0] column_faulty;
 
   // ---------------------------------------------------------------- regions
@@ -101,6 +102,7 @@
       .mtx_read          (mtx_read[16*r +: 16]),
       .mask              (column_mask[16*r +: 16]),
       .almost_full_level (almost_full_level),
+      .truncation_mode   (truncation_mode),
       .strobe_ready      (strobe_ready),
       .read_enable       (read_enable[r]),
       .read_data         (read_data[16*r +: 16]),
@@ -132,29 +134,30 @@
   strobe_manager #(
     .STROBE_SLOTS (STROBE_SLOTS)
   ) u_strobe_manager (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .scan_enable   (scan_en),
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
+    .scan_enable     (scan_en),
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
@@ -220,6 +223,7 @@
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
@@ -20,6 +20,7 @@
   output logic [127:0]               column_mask,
   output logic [7:0]                 settle_cycles,
   output logic [8:0]                 almost_full_level,
+  output logic                       truncation_mode,
 
   input  logic                       lost_flag,
   input  logic                       busy,
@@ -34,6 +35,7 @@
 
   localparam logic [5:0] ADDRESS_SETTLE       = 6'h08;
   localparam logic [5:0] ADDRESS_ALMOST_FULL  = 6'h09;
+  localparam logic [5:0] ADDRESS_CONTROL      = 6'h0A;
   localparam logic [5:0] ADDRESS_STATUS       = 6'h0B;
   localparam logic [5:0] ADDRESS_STROBE_COUNT = 6'h0C;
   localparam logic [5:0] ADDRESS_LOST_COUNT   = 6'h0D;
@@ -65,10 +67,12 @@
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
@@ -152,41 +156,58 @@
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
+  // The read value is a patch point for the layout ECO. The base reads 0 at
+  // CONTROL, so only bit 0 changes.
+  (* keep *) logic [15:0] eco_base_read_value;
+  (* keep *) logic [15:0] eco_read_value;
+
   logic [15:0] status_word;
   logic [4:0]  held_field;
-  logic [15:0] read_value;
 
   assign held_field  = 5'(slots_held);
   assign status_word = {7'd0, held_field, 1'b0, |column_faulty, busy, lost_flag};
 
   always_comb begin
-    read_value = 16'h0000;
+    eco_base_read_value = 16'h0000;
     if (xfer_addr[5:3] == 3'b000) begin
-      read_value = column_mask[16*xfer_addr[2:0] +: 16];
+      eco_base_read_value = column_mask[16*xfer_addr[2:0] +: 16];
     end else if (xfer_addr[5:3] == 3'b010) begin
-      read_value = column_faulty[16*xfer_addr[2:0] +: 16];
+      eco_base_read_value = column_faulty[16*xfer_addr[2:0] +: 16];
     end else if (xfer_addr == ADDRESS_SETTLE) begin
-      read_value = {8'd0, settle_cycles};
+      eco_base_read_value = {8'd0, settle_cycles};
     end else if (xfer_addr == ADDRESS_ALMOST_FULL) begin
-      read_value = {7'd0, almost_full_level};
+      eco_base_read_value = {7'd0, almost_full_level};
     end else if (xfer_addr == ADDRESS_STATUS) begin
-      read_value = status_word;
+      eco_base_read_value = status_word;
     end else if (xfer_addr == ADDRESS_STROBE_COUNT) begin
-      read_value = strobe_count;
+      eco_base_read_value = strobe_count;
     end else if (xfer_addr == ADDRESS_LOST_COUNT) begin
-      read_value = lost_count;
+      eco_base_read_value = lost_count;
     end else if (xfer_addr == ADDRESS_FRAME_COUNT) begin
-      read_value = frame_count;
+      eco_base_read_value = frame_count;
     end
   end
 
+  assign eco_read_value = eco_base_read_value | {15'd0, truncation_mode & (xfer_addr == ADDRESS_CONTROL)};
+
   // ---------------------------------------------------------------- read holding register
   // No reset: the word must survive an rst_n while the front end still has
   // to sample it.
   always_ff @(posedge clk) begin
     if (access && !xfer_we) begin
-      xfer_rdata <= read_value;
+      xfer_rdata <= eco_read_value;
     end
   end
 
diff -ruN a/rtl/region_unit.sv b/rtl/region_unit.sv
--- a/rtl/region_unit.sv
+++ b/rtl/region_unit.sv
@@ -13,6 +13,7 @@
 
   input  logic [15:0]  mask,
   input  logic [8:0]   almost_full_level,
+  input  logic         truncation_mode,
   input  logic         strobe_ready,
   input  logic         read_enable,
   output logic [15:0]  read_data,
@@ -26,9 +27,22 @@
 
   localparam int STOP_LEVEL = 216;
 
+  localparam logic [15:0] TRUNCATION_MARKER = 16'h0FFA;
+
+  // ---------------------------------------------------------------- patch points
+  // The layout ECO re-drives these base nets, so each keeps its base value on
+  // eco_base_* and its readers take eco_*. Both names must survive synthesis.
+  (* keep *) logic        eco_base_strobe_start;
+  (* keep *) logic        eco_strobe_start;
+  (* keep *) logic        eco_base_strobe_end;
+  (* keep *) logic        eco_strobe_end;
+  (* keep *) logic        eco_base_write_request;
+  (* keep *) logic        eco_write_request;
+  (* keep *) logic [15:0] eco_base_write_word;
+  (* keep *) logic [15:0] eco_write_word;
+
   // ---------------------------------------------------------------- unit connections
   logic        reading;
-  logic        strobe_start;
   logic        grant_valid;
   logic [3:0]  grant_column;
   logic [9:0]  grant_address;
@@ -37,8 +51,6 @@
   logic [15:0] pending;
   logic        fault_marked;
   logic        clusters_empty;
-  logic        write_request;
-  logic [15:0] write_word;
   logic        write_idle;
   logic        below_stop;
   logic [8:0]  fill_level;
@@ -89,13 +101,13 @@
     .column_idle    (column_idle),
     .mask           (column_mask),
     .reading        (reading),
-    .strobe_start   (strobe_start),
+    .strobe_start   (eco_strobe_start),
     .pending        (pending),
     .faulty         (faulty),
     .fault_marked   (fault_marked),
     .clusters_empty (clusters_empty),
-    .write_request  (write_request),
-    .write_word     (write_word)
+    .write_request  (eco_base_write_request),
+    .write_word     (eco_base_write_word)
   );
 
   // ---------------------------------------------------------------- buffer
@@ -103,8 +115,8 @@
     .clk               (clk),
     .rst_n             (rst_n),
     .scan_enable       (scan_enable),
-    .write_request     (write_request),
-    .write_word        (write_word),
+    .write_request     (eco_write_request),
+    .write_word        (eco_write_word),
     .read_enable       (read_enable),
     .almost_full_level (almost_full_level),
     .read_data         (read_data),
@@ -130,25 +142,24 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ready_count <= '0;
-    end else if (ready_seen && !strobe_start) begin
+    end else if (ready_seen && !eco_strobe_start) begin
       ready_count <= ready_count + 5'd1;
-    end else if (strobe_start && !ready_seen) begin
+    end else if (eco_strobe_start && !ready_seen) begin
       ready_count <= ready_count - 5'd1;
     end
   end
 
   // ---------------------------------------------------------------- strobe sequence
   logic columns_quiet;
-  logic strobe_end;
   logic strobe_fault;
 
-  assign columns_quiet = &(column_mask | faulty | (~column_valid & column_idle));
-  assign strobe_end    = reading & columns_quiet & ~grant_valid & clusters_empty & write_idle;
+  assign columns_quiet       = &(column_mask | faulty | (~column_valid & column_idle));
+  assign eco_base_strobe_end = reading & columns_quiet & ~grant_valid & clusters_empty & write_idle;
 
   // done_event also sets the read lines of the advance pulse at the next
   // edge. A strobe starts only when every column is out of recovery, which
   // covers that pulse.
-  assign strobe_start = ~reading & ~done_event & (&column_idle) & ((ready_count != 5'd0) | ready_seen);
+  assign eco_base_strobe_start = ~reading & ~done_event & (&column_idle) & ((ready_count != 5'd0) | ready_seen);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -157,13 +168,44 @@
       done_fault   <= 1'b0;
       strobe_fault <= 1'b0;
     end else begin
-      reading      <= strobe_start | (reading & ~strobe_end);
-      done_event   <= strobe_end;
-      done_fault   <= strobe_end & strobe_fault;
-      strobe_fault <= ~strobe_start & (strobe_fault | fault_marked);
+      reading      <= eco_strobe_start | (reading & ~eco_strobe_end);
+      done_event   <= eco_strobe_end;
+      done_fault   <= eco_strobe_end & strobe_fault;
+      strobe_fault <= ~eco_strobe_start & (strobe_fault | fault_marked);
     end
   end
 
+  // ---------------------------------------------------------------- truncation
+  // reading is 1 from the cycle after the start to the end cycle, and the
+  // end waits for write_idle, the inverse of the buffer's write-enable
+  // register. A marker can therefore only be requested inside the strobe,
+  // and its write is complete and counted before the done event.
+  logic strobe_truncated;
+  logic marker_write;
+  logic start_room;
+
+  assign marker_write = truncation_mode & reading & almost_full & ~strobe_truncated;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      strobe_truncated <= 1'b0;
+    end else begin
+      strobe_truncated <= ~eco_strobe_start & (strobe_truncated | marker_write);
+    end
+  end
+
+  // The writer still takes a cluster in the marker cycle and after it, and
+  // that cluster is dropped here.
+  assign eco_write_request = marker_write | (eco_base_write_request & ~strobe_truncated);
+  assign eco_write_word    = marker_write ? TRUNCATION_MARKER : eco_base_write_word;
+
+  assign eco_strobe_end = eco_base_strobe_end & ~marker_write;
+
+  // A region that could add a marker waits for the drain below the stop
+  // level, so that markers of held strobes cannot pile up above it.
+  assign start_room       = below_stop | ~(truncation_mode & almost_full);
+  assign eco_strobe_start = eco_base_strobe_start & start_room;
+
   // ---------------------------------------------------------------- assertions
   write_after_done : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
     !(write_event && !reading));
@@ -176,6 +218,6 @@
     !(grant_valid && $past(fill_level, 2) >= 9'(STOP_LEVEL)));
 
   ready_overflow : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
-    !(ready_seen && !strobe_start && ready_count == 5'd31));
+    !(ready_seen && !eco_strobe_start && ready_count == 5'd31));
 
 endmodule
diff -ruN a/rtl/strobe_manager.sv b/rtl/strobe_manager.sv
--- a/rtl/strobe_manager.sv
+++ b/rtl/strobe_manager.sv
@@ -13,6 +13,7 @@
   input  logic                       strobe,
   output logic                       busy,
   input  logic [7:0]                 settle_cycles,
+  input  logic                       truncation_mode,
   output logic                       strobe_ready,
 
   input  logic [7:0]                 write_event,
@@ -293,11 +294,19 @@
   assign slot_id    = strobe_count - 16'(held_count);
 
   // ---------------------------------------------------------------- busy
+  // In truncation mode a full region truncates instead of holding the
+  // trigger, so the almost-full term is a patch point for the layout ECO.
+  (* keep *) logic eco_base_any_almost_full;
+  (* keep *) logic eco_any_almost_full;
+
+  assign eco_base_any_almost_full = |almost_full_q;
+  assign eco_any_almost_full      = eco_base_any_almost_full & ~truncation_mode;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= 1'b1;
     end else begin
-      busy <= (held_count >= SLOT_COUNT_BITS'(STROBE_SLOTS)) | (|almost_full_q);
+      busy <= (held_count >= SLOT_COUNT_BITS'(STROBE_SLOTS)) | eco_any_almost_full;
     end
   end
 
