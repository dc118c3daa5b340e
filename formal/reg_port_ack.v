// ----------------------------------------------------------------------------
// reg_port_ack.v  Register crossing under the interface's port rules
// ----------------------------------------------------------------------------

module reg_port_ack #(
  parameter RST_MIN_EDGES     = 8,
  parameter REG_RST_MIN_EDGES = 3,
  parameter CLK_EDGES_MIN     = 6,
  parameter ACK_EDGES_MAX     = 6,
  parameter TEST_MODE_FREE    = 1,
  parameter MASTER_DROPS      = 1
) (
  input         reg_clk,
  input         rst_n,
  input         reg_rst_n,
  input         test_mode,
  input         reg_req,
  input         reg_we,
  input   [5:0] reg_addr,
  input  [15:0] reg_wdata,
  input         lost_flag,
  input         busy,
  input   [3:0] slots_held,
  input  [15:0] strobe_count,
  input  [15:0] lost_count,
  input  [15:0] frame_count,
  input [127:0] column_faulty
);

  // ---------------------------------------------------------------- clk
  // clk toggles at every step, so one clk cycle is two steps and every
  // other input may change between two clk edges.
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // ---------------------------------------------------------------- past values
  wire        reg_ack;
  wire [15:0] reg_rdata;
  wire        xfer_req;
  wire        xfer_we;
  wire  [5:0] xfer_addr;
  wire [15:0] xfer_wdata;
  wire        xfer_ack;
  wire [15:0] xfer_rdata;

  reg first_step     = 1'b1;
  reg past_reg_clk   = 1'b0;
  reg past_rst_n     = 1'b0;
  reg past_reg_rst   = 1'b0;
  reg past_test_mode = 1'b0;
  reg past_reg_req   = 1'b0;
  reg past_reg_ack   = 1'b0;
  reg past_xfer_req  = 1'b0;
  reg past_xfer_ack  = 1'b0;

  always @($global_clock) begin
    first_step     <= 1'b0;
    past_reg_clk   <= reg_clk;
    past_rst_n     <= rst_n;
    past_reg_rst   <= reg_rst_n;
    past_test_mode <= test_mode;
    past_reg_req   <= reg_req;
    past_reg_ack   <= reg_ack;
    past_xfer_req  <= xfer_req;
    past_xfer_ack  <= xfer_ack;
  end

  wire clk_edge = clk;
  wire reg_edge = reg_clk && !past_reg_clk;

  // ---------------------------------------------------------------- power-up and test mode
  // test_mode takes either value and changes only while rst_n is asserted,
  // or in the step of its release.
  always @* begin
    if (first_step)
      assume (!reg_clk && !rst_n && !reg_rst_n && !reg_req);
    else if (rst_n && past_rst_n)
      assume (test_mode == past_test_mode);
    if (!TEST_MODE_FREE)
      assume (!test_mode);
  end

  // ---------------------------------------------------------------- reg_clk period
  // reg_clk is 50 ns or slower against 7.518 ns, so every reg_clk cycle holds
  // at least six clk edges, a coincident edge counted with the reg_clk edge.
  // The period has no upper bound, so a whole rst_n pulse may fall between
  // two reg_clk edges.
  reg [2:0] clk_edges   = 3'd0;
  reg       reg_started = 1'b0;

  wire [3:0] clk_edges_now = clk_edges + clk_edge;

  always @* begin
    assume (!(reg_clk && past_reg_clk));
    if (reg_edge && reg_started)
      assume (clk_edges_now >= CLK_EDGES_MIN);
  end

  always @($global_clock) begin
    if (reg_edge)
      clk_edges <= 3'd0;
    else if (clk_edges_now < CLK_EDGES_MIN)
      clk_edges <= clk_edges_now[2:0];
    else
      clk_edges <= CLK_EDGES_MIN;

    reg_started <= reg_started | reg_edge;
  end

  // ---------------------------------------------------------------- reset lengths
  // rst_n spans at least 8 clk edges and reg_rst_n at least 3 reg_clk edges,
  // and either may fall at any step.
  reg [3:0] rst_low_edges     = 4'd0;
  reg [3:0] reg_rst_low_edges = 4'd0;

  always @* begin
    if (rst_n && !past_rst_n && !first_step)
      assume (rst_low_edges >= RST_MIN_EDGES);
    if (reg_rst_n && !past_reg_rst && !first_step)
      assume (reg_rst_low_edges >= REG_RST_MIN_EDGES);
  end

  always @($global_clock) begin
    if (rst_n)
      rst_low_edges <= 4'd0;
    else if (clk_edge && rst_low_edges < RST_MIN_EDGES)
      rst_low_edges <= rst_low_edges + 4'd1;

    if (reg_rst_n)
      reg_rst_low_edges <= 4'd0;
    else if (reg_edge && reg_rst_low_edges < REG_RST_MIN_EDGES)
      reg_rst_low_edges <= reg_rst_low_edges + 4'd1;
  end

  // ---------------------------------------------------------------- master
  // The master launches at reg_clk edges on what it sampled there. It
  // raises reg_req once it has seen reg_ack low, and holds the request with
  // its address, direction and data until it has seen reg_ack high. It may
  // drop a request that reg_rst_n cut by falling, and holds one raised while
  // reg_rst_n is asserted, which the port serves after the reset. A master
  // that still holds reg_req after it has seen reg_ack may change the
  // address and data, and a reset of either domain then takes the
  // acknowledge away and the port serves the request again, so either reset
  // clears ack_high_seen, and any later access counts for that request.
  reg        ack_low_seen  = 1'b1;
  reg        ack_high_seen = 1'b0;
  reg        fields_free   = 1'b0;
  reg        cut_by_reset  = 1'b0;
  reg        requested     = 1'b0;
  reg        request_we    = 1'b0;
  reg  [5:0] request_addr  = 6'd0;
  reg [15:0] request_data  = 16'd0;

  wire request_rise = reg_edge && reg_req && !past_reg_req;
  wire request_fall = reg_edge && !reg_req && past_reg_req;
  wire ack_seen_now = reg_edge && past_reg_req && past_reg_ack;

  always @* begin
    if (!first_step && !reg_edge)
      assume (reg_req == past_reg_req);
    if (request_rise)
      assume (ack_low_seen || !past_reg_ack);
    if (request_fall)
      assume (ack_high_seen || ack_seen_now
              || (MASTER_DROPS && (cut_by_reset || (!reg_rst_n && past_reg_rst))));
    if (reg_req && !request_rise && !fields_free && !ack_seen_now)
      assume (reg_we == request_we && reg_addr == request_addr && reg_wdata == request_data);
  end

  always @($global_clock) begin
    if (request_rise) begin
      ack_low_seen  <= 1'b0;
      ack_high_seen <= 1'b0;
      fields_free   <= 1'b0;
      cut_by_reset  <= 1'b0;
    end else begin
      if (reg_edge && !past_reg_req && !past_reg_ack)
        ack_low_seen <= 1'b1;

      if (!rst_n || !reg_rst_n)
        ack_high_seen <= 1'b0;
      else if (ack_seen_now)
        ack_high_seen <= 1'b1;

      if (ack_seen_now)
        fields_free <= 1'b1;

      if (!reg_rst_n && past_reg_rst)
        cut_by_reset <= 1'b1;
    end

    if (request_rise) begin
      requested    <= 1'b1;
      request_we   <= reg_we;
      request_addr <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------- design
  wire core_rst_n;
  wire port_rst_n;
  wire core_ready;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  reset_sync u_core_state_sync (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready)
  );

  reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .rst_n      (port_rst_n),
    .core_ready (core_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  reg_file u_reg_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_enable       (1'b0),
    .test_mode         (test_mode),
    .xfer_req          (xfer_req),
    .xfer_we           (xfer_we),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .column_mask       (),
    .settle_cycles     (),
    .almost_full_level (),
    .lost_flag         (lost_flag),
    .busy              (busy),
    .slots_held        (slots_held),
    .strobe_count      (strobe_count),
    .lost_count        (lost_count),
    .frame_count       (frame_count),
    .column_faulty     (column_faulty)
  );

  // ---------------------------------------------------------------- accesses
  // An access of the clk side is the clk edge at which xfer_ack rises. The
  // holding registers load only in the step in which xfer_req rises, which
  // access_apart_from_start keeps away from an access, so the access reads
  // them as they stand. It counts for the request when it comes after the
  // request's rise and the last release of either reset, and carries the
  // request's address, direction and write data while the master holds
  // them.
  reg        performed = 1'b0;
  reg        read_done = 1'b0;
  reg [15:0] read_word = 16'd0;

  wire access       = xfer_ack && !past_xfer_ack;
  wire access_match = fields_free
                      || (xfer_we == request_we && xfer_addr == request_addr
                          && (!request_we || xfer_wdata == request_data));

  always @($global_clock) begin
    if (!rst_n || !reg_rst_n || request_rise) begin
      performed <= 1'b0;
    end else if (access && requested && access_match) begin
      performed <= 1'b1;
      read_done <= !xfer_we;
      read_word <= xfer_rdata;
    end
  end

  // ---------------------------------------------------------------- acknowledge wait
  // reg_clk edges that sampled the request high, both resets released and
  // reg_ack low, counted from the later of the request's rise and the last
  // release of either reset. An edge in the step of a release samples the
  // reset still asserted.
  reg [2:0] wait_edges = 3'd0;

  always @($global_clock) begin
    if (!rst_n || !reg_rst_n || !reg_req || reg_ack || ack_high_seen)
      wait_edges <= 3'd0;
    else if (reg_edge && past_reg_req && past_rst_n && past_reg_rst && wait_edges != 3'd7)
      wait_edges <= wait_edges + 3'd1;
  end

  // ---------------------------------------------------------------- cut acknowledge
  // An acknowledge that rst_n takes away while the master holds reg_req,
  // in an rst_n pulse that holds no reg_clk edge.
  reg cut_ack       = 1'b0;
  reg edge_in_reset = 1'b0;
  reg quiet_cut     = 1'b0;

  always @($global_clock) begin
    if (!rst_n && past_rst_n)
      edge_in_reset <= 1'b0;
    else if (!rst_n && reg_edge)
      edge_in_reset <= 1'b1;

    if (request_rise) begin
      cut_ack   <= 1'b0;
      quiet_cut <= 1'b0;
    end else begin
      if (!rst_n && past_rst_n && past_reg_ack && reg_req)
        cut_ack <= 1'b1;
      if (rst_n && !past_rst_n && cut_ack && !edge_in_reset)
        quiet_cut <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- edges since the start
  // A transfer's own acknowledge needs three reg_clk edges after its start.
  reg [1:0] start_edges = 2'd0;

  always @($global_clock) begin
    if (xfer_req && !past_xfer_req)
      start_edges <= 2'd0;
    else if (reg_edge && start_edges != 2'd3)
      start_edges <= start_edges + 2'd1;
  end

  // ---------------------------------------------------------------- rules
  wire ack_rise = reg_ack && !past_reg_ack;

  always @* begin
    ack_low_in_reset : assert (!reg_ack || (rst_n && reg_rst_n));

    if (!first_step && ack_rise) begin
      ack_on_request : assert (reg_edge && past_reg_req && !ack_high_seen);
      ack_of_access  : assert (performed);
    end

    if (reg_ack && read_done)
      rdata_of_access : assert (reg_rdata == read_word);

    ack_in_time : assert (wait_edges < ACK_EDGES_MAX);

    access_apart_from_start : assert (!(access && xfer_req && !past_xfer_req));
  end

  always @* begin
    if (!first_step && ack_rise) begin
      read_after_quiet_cut : cover (quiet_cut && !request_we && !test_mode);
      test_read_after_quiet_cut : cover (quiet_cut && !request_we && test_mode);
      ack_at_bound : cover (wait_edges == ACK_EDGES_MAX - 1);
      ack_one_edge_after_start : cover (start_edges == 2'd0 && xfer_req);
    end
  end

endmodule
