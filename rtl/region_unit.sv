// ----------------------------------------------------------------------------
// region_unit.sv  One region of 16 double columns and its strobes
// ----------------------------------------------------------------------------

module region_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic [15:0]  mtx_valid,
  input  logic [159:0] mtx_addr,
  output logic [15:0]  mtx_read,

  input  logic [15:0]  mask,
  input  logic [8:0]   almost_full_level,
  input  logic         strobe_ready,
  input  logic         read_enable,
  output logic [15:0]  read_data,

  output logic         write_event,
  output logic         done_event,
  output logic         done_fault,
  output logic         almost_full,
  output logic [15:0]  faulty
);

  localparam int STOP_LEVEL = 216;

  // ---------------------------------------------------------------- unit connections
  logic        reading;
  logic        strobe_start;
  logic        grant_valid;
  logic [3:0]  grant_column;
  logic [9:0]  grant_address;
  logic [15:0] column_valid;
  logic [15:0] column_idle;
  logic [15:0] pending;
  logic        fault_marked;
  logic        clusters_empty;
  logic        write_request;
  logic [15:0] write_word;
  logic        write_idle;
  logic        below_stop;
  logic [8:0]  fill_level;

  // ---------------------------------------------------------------- mask hop
  // The mask registers sit in the central column, up to 2.9 mm away, so the
  // mask is registered here before it enters the grant loop.
  logic [15:0] column_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_mask <= '0;
    end else begin
      column_mask <= mask;
    end
  end

  // ---------------------------------------------------------------- arbiter
  region_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .mtx_valid     (mtx_valid),
    .mtx_addr      (mtx_addr),
    .mtx_read      (mtx_read),
    .mask          (column_mask),
    .faulty        (faulty),
    .pending       (pending),
    .reading       (reading),
    .below_stop    (below_stop),
    .advance       (done_event),
    .grant_valid   (grant_valid),
    .grant_column  (grant_column),
    .grant_address (grant_address),
    .column_valid  (column_valid),
    .column_idle   (column_idle)
  );

  // ---------------------------------------------------------------- clusters
  cluster_builder u_cluster (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .grant_valid    (grant_valid),
    .grant_column   (grant_column),
    .grant_address  (grant_address),
    .column_valid   (column_valid),
    .column_idle    (column_idle),
    .mask           (column_mask),
    .reading        (reading),
    .strobe_start   (strobe_start),
    .pending        (pending),
    .faulty         (faulty),
    .fault_marked   (fault_marked),
    .clusters_empty (clusters_empty),
    .write_request  (write_request),
    .write_word     (write_word)
  );

  // ---------------------------------------------------------------- buffer
  region_buffer u_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .write_request     (write_request),
    .write_word        (write_word),
    .read_enable       (read_enable),
    .almost_full_level (almost_full_level),
    .read_data         (read_data),
    .write_event       (write_event),
    .write_idle        (write_idle),
    .below_stop        (below_stop),
    .almost_full       (almost_full),
    .fill_level        (fill_level)
  );

  // ---------------------------------------------------------------- strobe ready
  logic       ready_seen;
  logic [4:0] ready_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= strobe_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else if (ready_seen && !strobe_start) begin
      ready_count <= ready_count + 5'd1;
    end else if (strobe_start && !ready_seen) begin
      ready_count <= ready_count - 5'd1;
    end
  end

  // ---------------------------------------------------------------- strobe sequence
  logic columns_quiet;
  logic strobe_end;
  logic strobe_fault;

  assign columns_quiet = &(column_mask | faulty | (~column_valid & column_idle));
  assign strobe_end    = reading & columns_quiet & ~grant_valid & clusters_empty & write_idle;

  // done_event also sets the read lines of the advance pulse at the next
  // edge. A strobe starts only when every column is out of recovery, which
  // covers that pulse.
  assign strobe_start = ~reading & ~done_event & (&column_idle) & ((ready_count != 5'd0) | ready_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      done_event   <= 1'b0;
      done_fault   <= 1'b0;
      strobe_fault <= 1'b0;
    end else begin
      reading      <= strobe_start | (reading & ~strobe_end);
      done_event   <= strobe_end;
      done_fault   <= strobe_end & strobe_fault;
      strobe_fault <= ~strobe_start & (strobe_fault | fault_marked);
    end
  end

  // ---------------------------------------------------------------- assertions
  write_after_done : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !(write_event && !reading));

  write_with_done : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !(write_event && done_event));

  // the stop flag seen by a grant was taken from the fill level two edges before it
  grant_above_stop : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !(grant_valid && $past(fill_level, 2) >= 9'(STOP_LEVEL)));

  ready_overflow : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !(ready_seen && !strobe_start && ready_count == 5'd31));

endmodule
