// ----------------------------------------------------------------------------
// rdo_periphery_tb.sv  Self-checking top-level testbench of the readout
// ----------------------------------------------------------------------------

module rdo_periphery_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdo_tb_pkg::*;

  // ---------------------------------------------------------------- options
  string test_name       = "random";
  int    seed            = 1;
  real   clk_period      = 7.518;
  real   reg_period      = 50.0;
  real   clk_drive       = 1.9;
  real   reg_drive       = 5.0;
  bit    random_recovery = 1'b0;
  real   watchdog_us     = 2000.0;

  // ---------------------------------------------------------------- ports
  logic          clk       = 1'b0;
  logic          reg_clk   = 1'b0;
  logic          rst_n     = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic [127:0]  mtx_valid = '0;
  logic [1279:0] mtx_addr  = '0;
  logic [127:0]  mtx_read;
  logic [15:0]   ser_data;
  logic          ser_valid;
  logic          strobe    = 1'b0;
  logic          busy;
  logic          reg_req   = 1'b0;
  logic          reg_we    = 1'b0;
  logic [5:0]    reg_addr  = '0;
  logic [15:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [15:0]   reg_rdata;
  logic          test_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [8:0]    scan_in   = '0;
  logic [8:0]    scan_out;

  rdo_periphery dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .mtx_valid (mtx_valid),
    .mtx_addr  (mtx_addr),
    .mtx_read  (mtx_read),
    .ser_data  (ser_data),
    .ser_valid (ser_valid),
    .strobe    (strobe),
    .busy      (busy),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------- random numbers
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  // ---------------------------------------------------------------- failures
  longint cycle      = 0;
  int     failures   = 0;
  string  fail_scope = "";

  // a check that sets fail_scope names itself in every failure that it meets
  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.1f ns, cycle %0d: %s%s", $realtime, cycle, fail_scope, message);
  endfunction

  // ---------------------------------------------------------------- step events
  event clk_stepped;
  event reg_stepped;
  bit   checks_on = 1'b0;

  // ---------------------------------------------------------------- reset control
  int     rst_hold            = 0;
  real    rst_assert_time     = 0.0;
  int     reg_rst_hold        = 0;
  real    reg_rst_assert_time = 0.0;
  logic   rst_at_edge         = 1'b0;
  logic   rst_at_reg_edge     = 1'b0;
  logic   reg_rst_at_edge     = 1'b0;
  bit     in_reset            = 1'b1;
  int     steps_since_release = 0;
  longint release_step        = 0;
  int     resets_applied      = 0;

  // ---------------------------------------------------------------- matrix model
  int unsigned column_hits [COLUMNS][$];
  int          column_strobe     [COLUMNS];
  longint      column_ready      [COLUMNS];
  longint      column_last_pulse [COLUMNS];
  int          column_last_read  [COLUMNS];
  int          column_open       [COLUMNS];
  int          column_read_count [COLUMNS];
  int          column_total_reads[COLUMNS];
  bit          column_faulty     [COLUMNS];
  bit          column_mask_asked [COLUMNS];
  bit          column_masked     [COLUMNS];
  bit          column_stuck_ever [COLUMNS];
  int          stuck_mode        [COLUMNS];
  int          stuck_address     [COLUMNS];
  logic [10:0] shown             [COLUMNS][4];
  bit          shown_real        [COLUMNS][4];

  int     matrix_strobes = 0;
  int     settle_matrix  = 16;
  longint visible_from [int];
  longint strobe_edge  [int];
  int     advanced     [int];
  longint complete_step[int];
  longint region_advance[int];

  // ---------------------------------------------------------------- strobe requests
  typedef enum int {
    PATTERN_EMPTY,
    PATTERN_RANDOM,
    PATTERN_STAGED,
    PATTERN_WORKLOAD
  } pattern_t;

  typedef struct packed {
    int pattern;
    int stage;
    int gap;
    bit ignore_busy;
    bit expect_lost;
  } strobe_request_t;

  strobe_request_t request_queue[$];
  int     staged [int][$];
  int     stage_count      = 0;
  int     hit_chance       = 50;
  int     hit_max          = 6;
  longint last_launch_step = -1000;
  logic   busy_history [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int     strobes_in_reset = 0;

  // ---------------------------------------------------------------- scoreboard
  typedef enum int {
    DECODE_IDLE,
    DECODE_ID,
    DECODE_BODY
  } decode_state_t;

  int            injected     [int][$];
  int            read_log     [int][$];
  bit            fault_strobe [int];
  int            accepted_total    = 0;
  int            lost_total        = 0;
  int            first_lost_index  = -1;
  longint        first_lost_step   = -1;
  int            frames_done       = 0;
  decode_state_t decode_state      = DECODE_IDLE;
  int            current_region    = -1;
  int            region_word_count = 0;
  int            frame_size        = 0;
  int            frame_words[$];
  longint        last_trailer_step = -1000;
  longint        launch_step_of_id [int];
  longint        header_step       [int];
  longint        trailer_step      [int];
  int            size_of_frame     [int];
  int            region_words_max  = 0;
  int            latency_id        = -1;
  longint        latency_deadline  = 0;
  int            latency_checks    = 0;
  int            latency_max       = 0;
  int            started_words [REGIONS];
  int            out_words     [REGIONS];
  int            almost_full_run [REGIONS];
  longint        region_header_step [int];
  int            region_words       [int];

  int column_scratch [COLUMNS][$];
  int injected_count [COLUMNS];

  // ---------------------------------------------------------------- run totals
  longint total_frames    = 0;
  longint total_words     = 0;
  longint total_clusters  = 0;
  longint total_reads     = 0;
  longint total_strobes   = 0;
  longint total_advances  = 0;
  longint busy_cycles     = 0;

  // ---------------------------------------------------------------- register port state
  logic [15:0] shadow [64];
  bit          master_active  = 1'b0;
  logic        ack_sample     = 1'b0;
  logic        ack_previous   = 1'b0;
  logic [15:0] rdata_sample   = '0;
  int          access_steps   = 0;
  bit          restart_cut    = 1'b1;
  bit          transfer_cut   = 1'b0;
  logic [15:0] shadow_at_ack  = '0;
  int          ack_hold       = 0;
  longint      ack_edge_cycle = 0;
  bit          held_write     = 1'b0;
  logic [5:0]  held_address   = '0;
  logic [15:0] held_value     = '0;
  bit          repeat_pending [64];
  logic [15:0] repeat_value   [64];

  // ---------------------------------------------------------------- scan clock hand-over
  bit scan_clock     = 1'b0;
  bit clk_parked     = 1'b0;
  bit reg_clk_parked = 1'b0;

  // ---------------------------------------------------------------- edge times and watched column
  real    clk_edge_time = 0.0;
  real    reg_edge_time = 0.0;
  int     watch_column  = -1;
  longint watch_pulses[$];

  // ---------------------------------------------------------------- clocks and steps

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period) == 0)
      clk_period = 7.518;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("recovery=random"))
      random_recovery = 1'b1;
    clk_drive = clk_period * 0.25;
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    repeat (8)
      void'(random_word());
    foreach (column_total_reads[c])
      column_total_reads[c] = 0;
    clear_epoch();
    fork
      clock_loop();
      reg_clock_loop();
      clk_step_loop();
      reg_step_loop();
      watchdog();
    join_none
    run_test();
  end

  // while the scan clock runs, each loop parks with its clock low
  task automatic clock_loop();
    #(clk_period * 0.37);
    forever begin
      if (scan_clock) begin
        clk_parked = 1'b1;
        wait (!scan_clock);
        clk_parked = 1'b0;
      end
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  endtask

  // reg_clk is started at a phase that drifts against clk, since 50 ns is no multiple of the clk period
  task automatic reg_clock_loop();
    #(3.31 + 0.77 * real'(seed % 29));
    forever begin
      if (scan_clock) begin
        reg_clk_parked = 1'b1;
        wait (!scan_clock);
        reg_clk_parked = 1'b0;
      end
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  endtask

  task automatic clk_step_loop();
    real edge_time;
    forever begin
      @(posedge clk);
      if (scan_clock)
        continue;
      rst_at_edge = rst_n;
      edge_time   = $realtime;
      #(clk_drive);
      clk_step();
      clk_edge_time = edge_time;
      -> clk_stepped;
    end
  endtask

  task automatic reg_step_loop();
    forever begin
      @(posedge reg_clk);
      if (scan_clock)
        continue;
      rst_at_reg_edge = rst_n;
      reg_rst_at_edge = reg_rst_n;
      reg_edge_time   = $realtime;
      #(reg_drive);
      reg_step();
      -> reg_stepped;
    end
  endtask

  // each test sets its own limit, so the limit is read as time passes
  task automatic watchdog();
    while ($realtime < watchdog_us * 1000.0)
      #(1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  endtask

  // clk cycle in which time t falls, counted like cycle from the clk edge that opens it
  function automatic longint cycle_at(real t);
    return cycle + longint'($floor((t - clk_edge_time) / clk_period + 1.0e-6));
  endfunction

  // ---------------------------------------------------------------- epoch

  function automatic void clear_epoch();
    for (int c = 0; c < COLUMNS; c++) begin
      column_hits[c].delete();
      column_strobe[c]     = 0;
      column_ready[c]      = 0;
      column_last_pulse[c] = -100;
      column_last_read[c]  = -1;
      column_open[c]       = -1;
      column_read_count[c] = 0;
      column_faulty[c]     = 1'b0;
      column_mask_asked[c] = 1'b0;
      column_masked[c]     = 1'b0;
      column_stuck_ever[c] = 1'b0;
      stuck_mode[c]        = 0;
      for (int i = 0; i < 4; i++) begin
        shown[c][i]      = '0;
        shown_real[c][i] = 1'b1;
      end
    end
    matrix_strobes = 0;
    visible_from.delete();
    strobe_edge.delete();
    advanced.delete();
    complete_step.delete();
    region_advance.delete();
    region_header_step.delete();
    region_words.delete();
    injected.delete();
    read_log.delete();
    fault_strobe.delete();
    accepted_total    = 0;
    lost_total        = 0;
    first_lost_index  = -1;
    first_lost_step   = -1;
    frames_done       = 0;
    decode_state      = DECODE_IDLE;
    current_region    = -1;
    region_word_count = 0;
    frame_words.delete();
    last_trailer_step = -1000;
    launch_step_of_id.delete();
    header_step.delete();
    trailer_step.delete();
    size_of_frame.delete();
    latency_id = -1;
    for (int r = 0; r < REGIONS; r++) begin
      started_words[r]   = 0;
      out_words[r]       = 0;
      almost_full_run[r] = 0;
    end
    for (int a = 0; a < 64; a++) begin
      shadow[a]         = register_reset(6'(a));
      repeat_pending[a] = 1'b0;
    end
  endfunction

  function automatic bit content_checked(int index);
    return first_lost_index < 0 || index < first_lost_index;
  endfunction

  function automatic bit exempt(int column);
    return column_mask_asked[column] || column_stuck_ever[column] || column_faulty[column];
  endfunction

  // ---------------------------------------------------------------- clk step

  function automatic void clk_step();
    logic [127:0] read_now;
    logic [15:0]  data_now;
    logic         valid_now;
    logic         busy_now;

    cycle++;
    read_now  = mtx_read;
    data_now  = ser_data;
    valid_now = ser_valid;
    busy_now  = busy;
    strobe    = 1'b0;

    if (!rst_at_edge) begin
      reset_step(read_now, valid_now, busy_now);
      return;
    end

    if (in_reset) begin
      in_reset = 1'b0;
      steps_since_release = 0;
      release_step = cycle - 1;
    end
    steps_since_release++;

    if (checks_on) begin
      if ($isunknown(read_now) || $isunknown(valid_now) || $isunknown(busy_now) || $isunknown(reg_ack))
        fail("unknown value on mtx_read, ser_valid, busy or reg_ack after reset");
      // busy is sampled high at exactly the three edges that follow the release of rst_n,
      // and at one edge in test mode, where the reset synchronizers are bypassed
      if (test_mode !== 1'b1) begin
        if (steps_since_release <= 2 && busy_now !== 1'b1)
          fail("busy fell within three edges of the release of rst_n");
        else if (steps_since_release == 3 && busy_now !== 1'b0)
          fail("busy still high three edges after the release of rst_n");
      end else if (steps_since_release == 1 && busy_now !== 1'b0)
        fail("busy still high one edge after the release of rst_n in test mode");
    end

    busy_history[cycle % 4] = busy_now;
    if (busy_now)
      busy_cycles++;

    trigger_step();
    drive_matrix();
    for (int c = 0; c < COLUMNS; c++)
      if (read_now[c])
        read_pulse(c);
    decode_word(valid_now, data_now);
    fill_checks(busy_now);

    if (latency_id >= 0 && cycle > latency_deadline) begin
      fail($sformatf("strobe header of ID %0d missing five edges after its launch edge", latency_id));
      latency_id = -1;
    end
  endfunction

  function automatic void reset_step(logic [127:0] read_now, logic valid_now, logic busy_now);
    if (!in_reset || !checks_on) begin
      if (checks_on)
        resets_applied++;
      in_reset = 1'b1;
      clear_epoch();
      // rst_n met a write whose reg_req is still high after its acknowledge. The port may
      // perform it again after the reset, so either value is accepted at the next read.
      if (held_write) begin
        repeat_pending[held_address] = 1'b1;
        repeat_value[held_address]   = held_value & register_field(held_address);
      end
    end
    checks_on = 1'b1;

    if (read_now !== '0)
      fail("mtx_read not 0 while rst_n is asserted");
    if (valid_now !== 1'b0)
      fail("ser_valid not 0 while rst_n is asserted");
    if (busy_now !== 1'b1)
      fail("busy not 1 while rst_n is asserted");
    if (reg_ack !== 1'b0)
      fail("reg_ack not 0 while rst_n is asserted");

    for (int i = 0; i < 4; i++)
      busy_history[i] = 1'b1;

    // a strobe during reset reaches neither the matrix nor the periphery
    if (request_queue.size() > 0 && request_queue[0].ignore_busy) begin
      void'(request_queue.pop_front());
      strobe = 1'b1;
      strobes_in_reset++;
    end

    for (int c = 0; c < COLUMNS; c++) begin
      mtx_valid[c] = 1'b0;
      mtx_addr[10*c +: 10] = 10'(random_word());
    end

    if (rst_hold > 0) begin
      rst_hold--;
      if (rst_hold == 0) begin
        if ($realtime - rst_assert_time >= RST_MIN_CYCLES * clk_period - 0.001)
          rst_n = 1'b1;
        else
          rst_hold = 1;
      end
    end
  endfunction

  // ---------------------------------------------------------------- trigger
  function automatic void trigger_step();
    strobe_request_t request;
    if (request_queue.size() == 0)
      return;
    request = request_queue[0];
    if (cycle - last_launch_step < request.gap)
      return;
    // busy sampled at the previous edge is the latest that can stop this launch
    if (!request.ignore_busy && busy_history[(cycle + 2) % 4] !== 1'b0)
      return;
    void'(request_queue.pop_front());
    strobe = 1'b1;
    last_launch_step = cycle;
    launch_strobe(request);
  endfunction

  function automatic void launch_strobe(strobe_request_t request);
    int index;
    int hits[$];
    int column_hits_list[$];
    int id;

    index = matrix_strobes;
    matrix_strobes++;
    total_strobes++;
    strobe_edge[index]  = cycle;
    visible_from[index] = cycle + settle_matrix;
    advanced[index]     = 0;

    hits = {};
    case (request.pattern)
      PATTERN_RANDOM, PATTERN_WORKLOAD: begin
        for (int c = 0; c < COLUMNS; c++) begin
          int count;
          count = 0;
          if (request.pattern == PATTERN_WORKLOAD)
            count = random_range(2, 5);
          else if (random_range(0, 99) < hit_chance)
            count = random_range(1, hit_max);
          if (count > 0) begin
            random_column(count, column_hits_list);
            foreach (column_hits_list[i])
              hits.push_back((c << 10) | column_hits_list[i]);
          end
        end
      end
      PATTERN_STAGED: begin
        if (staged.exists(request.stage)) begin
          hits = staged[request.stage];
          staged.delete(request.stage);
        end
      end
      default: ;
    endcase
    hits.sort();
    for (int i = hits.size() - 1; i > 0; i--)
      if (hits[i] == hits[i-1])
        hits.delete(i);

    foreach (hits[i])
      column_hits[hits[i] >> 10].push_back((index << 10) | (hits[i] & 1023));
    injected[index] = hits;

    if (request.expect_lost) begin
      lost_total++;
      if (first_lost_index < 0) begin
        first_lost_index = index;
        first_lost_step  = cycle;
      end
    end else begin
      id = accepted_total;
      accepted_total++;
      launch_step_of_id[id] = cycle;
      if (decode_state == DECODE_IDLE && frames_done == id && last_trailer_step <= cycle - 1
          && latency_id < 0) begin
        latency_id       = id;
        latency_deadline = cycle + 5;
      end
    end
  endfunction

  function automatic void random_column(int count, output int addresses[$]);
    int address;
    int choice;
    addresses = {};
    choice = random_range(0, 99);
    if (choice < 8)
      address = random_range(0, 3);
    else if (choice < 16)
      address = random_range(1016, 1023);
    else
      address = random_range(0, 1000);
    while (addresses.size() < count && address <= 1023) begin
      addresses.push_back(address);
      choice = random_range(0, 99);
      if (choice < 35)
        address += 1;
      else if (choice < 55)
        address += 2;
      else if (choice < 65)
        address += 3;
      else
        address += random_range(4, 200);
    end
  endfunction

  // ---------------------------------------------------------------- matrix outputs
  function automatic void drive_matrix();
    int          slot;
    logic        valid;
    logic [9:0]  address;
    bit          real_state;
    int          index;

    slot = int'(cycle % 4);
    for (int c = 0; c < COLUMNS; c++) begin
      real_state = 1'b1;
      valid      = 1'b0;
      address    = 10'(random_word());
      if (stuck_mode[c] == 1) begin
        valid   = 1'b1;
        address = 10'(stuck_address[c]);
      end else if (stuck_mode[c] == 2) begin
        valid = 1'b1;
      end else if (cycle < column_ready[c]) begin
        // recovery: the encoder output is undefined
        real_state = 1'b0;
        valid      = 1'(random_word());
      end else begin
        index = column_strobe[c];
        while (column_hits[c].size() > 0 && int'(column_hits[c][0] >> 10) < index)
          void'(column_hits[c].pop_front());
        if (index < matrix_strobes && cycle >= visible_from[index] && column_hits[c].size() > 0
            && int'(column_hits[c][0] >> 10) == index) begin
          valid   = 1'b1;
          address = 10'(column_hits[c][0] & 1023);
        end
      end
      mtx_valid[c]         = valid;
      mtx_addr[10*c +: 10] = address;
      shown[c][slot]       = {valid, address};
      shown_real[c][slot]  = real_state;
    end
  endfunction

  // ---------------------------------------------------------------- read pulses
  // A pulse seen now is sampled by the matrix at the next edge. The periphery granted it from
  // the capture of the matrix output launched two edges earlier.
  function automatic void read_pulse(int c);
    int          slot;
    int          view_slot;
    logic [10:0] now_shown;
    logic [10:0] view;
    int          recovery;

    slot      = int'(cycle % 4);
    view_slot = int'((cycle + 2) % 4);
    now_shown = shown[c][slot];
    view      = shown[c][view_slot];

    if (column_masked[c])
      fail($sformatf("read pulse on masked column %0d", c));
    if (column_faulty[c])
      fail($sformatf("read pulse on faulty column %0d", c));
    if (cycle - column_last_pulse[c] < MIN_PULSE_SPACE)
      fail($sformatf("column %0d read pulses %0d cycles apart", c, cycle - column_last_pulse[c]));
    else if (cycle < column_ready[c])
      fail($sformatf("column %0d read pulse sampled during recovery", c));
    column_last_pulse[c] = cycle;
    if (c == watch_column)
      watch_pulses.push_back(cycle);

    if (stuck_mode[c] != 0) begin
      if (view[10])
        accept_read(c, int'(view[9:0]));
    end else if (shown_real[c][slot] && now_shown[10]) begin
      void'(column_hits[c].pop_front());
      if (!(shown_real[c][view_slot] && view[10] && view[9:0] == now_shown[9:0]))
        fail($sformatf("column %0d hit %0d cleared by a pulse not granted on it", c, now_shown[9:0]));
      accept_read(c, int'(now_shown[9:0]));
    end else if (shown_real[c][slot]) begin
      advance_column(c);
    end

    recovery = random_recovery ? random_range(1, 3) : 3;
    column_ready[c] = cycle + 1 + recovery;
  endfunction

  function automatic void accept_read(int c, int address);
    int index;
    int region;
    index  = column_strobe[c];
    region = c / REGION_COLUMNS;

    if (column_last_read[c] >= 0 && address <= column_last_read[c]) begin
      column_faulty[c] = 1'b1;
      fault_strobe[index] = 1'b1;
      column_open[c] = -1;
      return;
    end

    if (content_checked(index) && index < frames_done)
      fail($sformatf("column %0d read for strobe %0d after its trailer", c, index));
    if (started_words[region] - out_words[region] > 263)
      fail($sformatf("region %0d granted with %0d words outstanding", region,
                     started_words[region] - out_words[region]));

    read_log[index].push_back((c << 10) | address);
    column_last_read[c] = address;
    column_read_count[c]++;
    column_total_reads[c]++;
    total_reads++;
    if (column_open[c] < 0 || address > column_open[c] + 2) begin
      started_words[region]++;
      column_open[c] = address;
    end
  endfunction

  function automatic void advance_column(int c);
    int index;
    int key;
    index = column_strobe[c];
    if (first_lost_index < 0) begin
      if (index >= matrix_strobes)
        fail($sformatf("column %0d moved past strobe %0d before it was launched", c, index));
      else if (cycle - 2 < visible_from[index])
        fail($sformatf("column %0d moved past strobe %0d before its settle time", c, index));
    end
    // a region moves all its columns on together
    key = index * REGIONS + c / REGION_COLUMNS;
    if (!region_advance.exists(key))
      region_advance[key] = cycle;
    else if (region_advance[key] != cycle)
      fail($sformatf("column %0d left strobe %0d %0d cycles after the rest of its region", c, index,
                     cycle - region_advance[key]));
    column_strobe[c]++;
    column_read_count[c] = 0;
    column_last_read[c]  = -1;
    column_open[c]       = -1;
    total_advances++;
    if (advanced.exists(index)) begin
      advanced[index]++;
      if (advanced[index] == COLUMNS)
        complete_step[index] = cycle;
    end
  endfunction

  // ---------------------------------------------------------------- fill and busy
  // The bench sees words when reads start clusters and when they leave on ser_data. Up to
  // 48 words sit between those points, in open and closed clusters and the drain pipeline.
  function automatic void fill_checks(logic busy_now);
    int level;
    int lower;
    level = int'(shadow[ADDR_ALMOST_FULL] & 16'h01FF);
    for (int r = 0; r < REGIONS; r++) begin
      lower = started_words[r] - out_words[r] - 48;
      if (lower >= level && level > 0)
        almost_full_run[r]++;
      else
        almost_full_run[r] = 0;
      if (almost_full_run[r] >= 6 && busy_now !== 1'b1) begin
        fail($sformatf("busy low while region %0d holds at least %0d words", r, lower));
        almost_full_run[r] = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------- frame decoder
  function automatic void decode_word(logic valid_now, logic [15:0] word);
    word_kind_t kind;

    if (!valid_now) begin
      if (word !== 16'h0000)
        fail($sformatf("ser_data %04h while ser_valid is 0", word));
      return;
    end
    total_words++;
    frame_size++;
    kind = word_kind(word);

    case (decode_state)
      DECODE_IDLE: begin
        if (kind != KIND_HEADER) begin
          fail($sformatf("word %04h outside a frame", word));
          return;
        end
        start_frame();
      end

      DECODE_ID: begin
        if (word != 16'(frames_done))
          fail($sformatf("frame ID %0d, expected %0d", word, frames_done));
        decode_state = DECODE_BODY;
      end

      DECODE_BODY: begin
        case (kind)
          KIND_HEADER: begin
            fail($sformatf("strobe header inside frame %0d", frames_done));
            start_frame();
          end
          KIND_REGION: begin
            if (word[15:12] > 4'd7)
              fail($sformatf("region header %04h names no region", word));
            else if (int'(word[15:12]) <= current_region)
              fail($sformatf("region %0d after region %0d", word[15:12], current_region));
            if (current_region >= 0 && region_word_count == 0)
              fail($sformatf("region %0d sent without words", current_region));
            current_region    = int'(word[15:12]);
            region_word_count = 0;
            if (current_region < REGIONS)
              region_header_step[frames_done * REGIONS + current_region] = cycle;
          end
          KIND_TRAILER: begin
            if (current_region >= 0 && region_word_count == 0)
              fail($sformatf("region %0d sent without words", current_region));
            finish_frame(int'(word[15:12]));
          end
          KIND_RESERVED:
            fail($sformatf("reserved frame code %04h", word));
          default: begin
            if (current_region < 0 || current_region > 7)
              fail($sformatf("cluster word %04h before a region header", word));
            else begin
              frame_words.push_back((current_region << 16) | int'(word));
              region_word_count++;
              region_words[frames_done * REGIONS + current_region] = region_word_count;
              out_words[current_region]++;
              total_clusters++;
              if (region_word_count > region_words_max)
                region_words_max = region_word_count;
            end
          end
        endcase
      end
      default: ;
    endcase
  endfunction

  function automatic void start_frame();
    int latency;
    decode_state      = DECODE_ID;
    current_region    = -1;
    region_word_count = 0;
    frame_size        = 1;
    frame_words.delete();
    header_step[frames_done] = cycle;
    if (latency_id == frames_done) begin
      latency = int'(cycle - launch_step_of_id[frames_done]);
      latency_checks++;
      if (latency > latency_max)
        latency_max = latency;
      if (cycle > latency_deadline)
        fail($sformatf("strobe header of ID %0d %0d edges after its launch edge", frames_done, latency));
      latency_id = -1;
    end
  endfunction

  function automatic void finish_frame(int flags);
    int id;
    int expected [int];
    int words[$];
    int entries[$];
    int key;
    int messages;
    bit fault_expected;

    id = frames_done;
    messages = 0;
    trailer_step[id]  = cycle;
    size_of_frame[id] = frame_size;
    last_trailer_step = cycle;
    frames_done++;
    total_frames++;
    decode_state = DECODE_IDLE;

    if (flags[3] || flags[2])
      fail($sformatf("frame %0d trailer flags %1h use reserved bits", id, flags));

    if (first_lost_step >= 0 && cycle >= first_lost_step + 6) begin
      if (!flags[0])
        fail($sformatf("frame %0d trailer lacks the lost flag", id));
    end else if (first_lost_step < 0 || cycle <= first_lost_step + 1) begin
      if (flags[0])
        fail($sformatf("frame %0d trailer has the lost flag with no strobe lost", id));
    end

    if (!content_checked(id))
      return;

    fault_expected = fault_strobe.exists(id);
    if (flags[1] != fault_expected)
      fail($sformatf("frame %0d trailer fault flag %0d, expected %0d", id, flags[1], fault_expected));

    for (int c = 0; c < COLUMNS; c++) begin
      column_scratch[c].delete();
      injected_count[c] = 0;
    end
    if (read_log.exists(id))
      entries = read_log[id];
    foreach (entries[i])
      column_scratch[entries[i] >> 10].push_back(entries[i] & 1023);
    entries = {};
    if (injected.exists(id))
      entries = injected[id];
    foreach (entries[i])
      injected_count[entries[i] >> 10]++;

    for (int c = 0; c < COLUMNS; c++) begin
      if (!exempt(c) && column_scratch[c].size() != injected_count[c] && messages < 4) begin
        fail($sformatf("frame %0d: column %0d had %0d hits read of %0d", id, c,
                       column_scratch[c].size(), injected_count[c]));
        messages++;
      end
      cluster_words(c, column_scratch[c], words);
      foreach (words[i]) begin
        key = ((c / REGION_COLUMNS) << 16) | words[i];
        if (expected.exists(key))
          expected[key]++;
        else
          expected[key] = 1;
      end
    end

    foreach (frame_words[i]) begin
      key = frame_words[i];
      if (expected.exists(key) && expected[key] > 0)
        expected[key]--;
      else if (messages < 8) begin
        fail($sformatf("frame %0d region %0d: unexpected word %04h", id, key >> 16, key & 16'hFFFF));
        messages++;
      end
    end
    foreach (expected[k])
      if (expected[k] > 0 && messages < 8) begin
        fail($sformatf("frame %0d region %0d: word %04h missing", id, k >> 16, k & 16'hFFFF));
        messages++;
      end

    injected.delete(id);
    read_log.delete(id);
    fault_strobe.delete(id);
  endfunction

  // ---------------------------------------------------------------- reg_clk step

  function automatic void reg_step();
    ack_previous = ack_sample;
    ack_sample   = reg_ack;
    rdata_sample = reg_rdata;
    if (ack_sample === 1'b1 && ack_previous !== 1'b1)
      ack_edge_cycle = cycle_at(reg_edge_time);

    if (checks_on) begin
      if ($isunknown(ack_sample))
        fail("reg_ack unknown after reset");
      if (!rst_at_reg_edge && ack_sample !== 1'b0)
        fail("reg_ack high while rst_n is asserted");
      if (!reg_rst_at_edge && ack_sample !== 1'b0)
        fail("reg_ack high while reg_rst_n is asserted");
      if (ack_sample === 1'b1 && ack_previous !== 1'b1 && reg_req !== 1'b1)
        fail("reg_ack rose without a request");
    end

    if (!reg_rst_n && reg_rst_hold > 0 && !reg_rst_at_edge) begin
      reg_rst_hold--;
      if (reg_rst_hold == 0) begin
        if ($realtime - reg_rst_assert_time >= REG_RST_MIN * reg_period - 0.001)
          reg_rst_n = 1'b1;
        else
          reg_rst_hold = 1;
      end
    end

    // idle port: address and data wander to catch a late sample
    if (!master_active) begin
      reg_addr  = 6'(random_word());
      reg_wdata = 16'(random_word());
      reg_we    = 1'(random_word());
    end
  endfunction

  // ---------------------------------------------------------------- register master

  function automatic void note_write_request(logic [5:0] address, logic [15:0] data);
    if (address <= 6'h07)
      for (int b = 0; b < REGION_COLUMNS; b++)
        if (data[b])
          column_mask_asked[REGION_COLUMNS * address + b] = 1'b1;
  endfunction

  function automatic void note_write_done(logic [5:0] address, logic [15:0] data);
    shadow[address] = data & register_field(address);
    repeat_pending[address] = 1'b0;
    if (address <= 6'h07)
      for (int b = 0; b < REGION_COLUMNS; b++)
        if (data[b])
          column_masked[REGION_COLUMNS * address + b] = 1'b1;
  endfunction

  // reg_rst_n during a transfer that has not been acknowledged restarts it once the reset ends,
  // unless restart_cut is clear, when the transfer is given up
  task automatic register_access(input bit write, input logic [5:0] address,
                                 input logic [15:0] data, output logic [15:0] read_data);
    int waited;
    bit acknowledged;

    master_active = 1'b1;
    acknowledged  = 1'b0;
    read_data     = '0;
    access_steps  = 0;
    transfer_cut  = 1'b0;
    while (!acknowledged) begin
      if (transfer_cut && !restart_cut) begin
        master_active = 1'b0;
        return;
      end
      @(reg_stepped);
      if (!reg_rst_n)
        continue;
      reg_addr  = address;
      reg_we    = write;
      reg_wdata = data;
      reg_req   = 1'b1;
      if (write)
        note_write_request(address, data);
      waited = 0;
      forever begin
        @(reg_stepped);
        access_steps++;
        if (!reg_rst_n) begin
          reg_req      = 1'b0;
          transfer_cut = 1'b1;
          break;
        end
        if (ack_sample === 1'b1) begin
          acknowledged  = 1'b1;
          read_data     = rdata_sample;
          if (write)
            note_write_done(address, data);
          shadow_at_ack = shadow[address];
          break;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("register port: no acknowledge for address %02h", address));
          reg_req       = 1'b0;
          master_active = 1'b0;
          return;
        end
      end
    end

    // a master may keep reg_req high after the acknowledge
    held_write   = write;
    held_address = address;
    held_value   = data;
    repeat (ack_hold) begin
      @(reg_stepped);
      access_steps++;
    end

    reg_req   = 1'b0;
    reg_addr  = 6'(random_word());
    reg_wdata = 16'(random_word());
    reg_we    = 1'(random_word());
    waited    = 0;
    forever begin
      @(reg_stepped);
      held_write = 1'b0;
      access_steps++;
      if (ack_sample !== 1'b1)
        break;
      waited++;
      if (waited > 200) begin
        fail("register port: reg_ack stays high after the request fell");
        break;
      end
    end
    master_active = 1'b0;
  endtask

  task automatic register_write(logic [5:0] address, logic [15:0] data);
    logic [15:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [5:0] address, output logic [15:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic register_expect(logic [5:0] address, logic [15:0] expected, string name);
    logic [15:0] data;
    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%02h) reads %04h, expected %04h", name, address, data, expected));
  endtask

  // a writable register reads what the bench holds for it at the acknowledge
  task automatic register_check(logic [5:0] address);
    logic [15:0] data;
    logic [15:0] expected;
    register_read(address, data);
    expected = shadow_at_ack & register_field(address);
    if (repeat_pending[address] && data === repeat_value[address]) begin
      shadow[address] = data;
      expected        = data;
    end
    repeat_pending[address] = 1'b0;
    if (data !== expected)
      fail($sformatf("register %02h reads %04h, expected %04h", address, data, expected));
  endtask

  task automatic write_mask_bits(int column_list[$]);
    logic [15:0] value [REGIONS];
    bit          touched [REGIONS];
    for (int r = 0; r < REGIONS; r++) begin
      value[r]   = shadow[ADDR_MASK0 + 6'(r)];
      touched[r] = 1'b0;
    end
    foreach (column_list[i]) begin
      value[column_list[i] / REGION_COLUMNS][column_list[i] % REGION_COLUMNS] = 1'b1;
      touched[column_list[i] / REGION_COLUMNS] = 1'b1;
    end
    for (int r = 0; r < REGIONS; r++)
      if (touched[r])
        register_write(ADDR_MASK0 + 6'(r), value[r]);
  endtask

  task automatic set_settle(int value);
    register_write(ADDR_SETTLE, 16'(value));
    settle_matrix = value;
  endtask

  // ---------------------------------------------------------------- sequence tasks

  task automatic wait_cycles(int count);
    repeat (count)
      @(clk_stepped);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count)
      @(reg_stepped);
  endtask

  task automatic request_strobe(int pattern, int stage = -1, int gap = MIN_STROBE_SPACE,
                                bit ignore_busy = 1'b0, bit expect_lost = 1'b0);
    strobe_request_t request;
    request.pattern     = pattern;
    request.stage       = stage;
    request.gap         = gap;
    request.ignore_busy = ignore_busy;
    request.expect_lost = expect_lost;
    request_queue.push_back(request);
  endtask

  function automatic int new_stage();
    stage_count++;
    staged[stage_count] = {};
    return stage_count;
  endfunction

  function automatic void stage_hit(int stage, int column, int address);
    staged[stage].push_back((column << 10) | address);
  endfunction

  function automatic void stage_run(int stage, int column, int first, int count, int step);
    for (int i = 0; i < count; i++)
      if (first + i * step <= 1023)
        stage_hit(stage, column, first + i * step);
  endfunction

  task automatic wait_launched(int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0) begin
      @(clk_stepped);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d strobes not launched, busy held", request_queue.size()));
        request_queue.delete();
        return;
      end
    end
  endtask

  // every accepted strobe must see its trailer
  task automatic drain(int idle_limit = 3000);
    int idle;
    wait_launched();
    idle = 0;
    while (frames_done < accepted_total) begin
      @(clk_stepped);
      if (ser_valid === 1'b1)
        idle = 0;
      else
        idle++;
      if (idle > idle_limit) begin
        fail($sformatf("%0d of %0d frames sent, the rest missing", frames_done, accepted_total));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_idle_builder();
    int waited;
    drain();
    waited = 0;
    while (busy_history[cycle % 4] !== 1'b0 && waited < 2000) begin
      @(clk_stepped);
      waited++;
    end
    if (waited >= 2000)
      fail("busy stays high with every frame sent");
  endtask

  task automatic apply_rst(int length);
    @(clk_stepped);
    rst_assert_time = $realtime;
    rst_hold        = length;
    rst_n           = 1'b0;
    while (!rst_n)
      @(clk_stepped);
  endtask

  task automatic wait_rst_release();
    while (!rst_n || !reg_rst_n || in_reset)
      @(clk_stepped);
  endtask

  // status and counters after a drain
  task automatic final_registers();
    logic [15:0] status;
    bit          any_faulty;
    any_faulty = 1'b0;
    for (int c = 0; c < COLUMNS; c++)
      if (column_faulty[c])
        any_faulty = 1'b1;
    status = {7'b0, 5'd0, 1'b0, any_faulty, 1'b0, lost_total > 0};
    register_expect(ADDR_STATUS, status, "STATUS");
    register_expect(ADDR_STROBE_COUNT, 16'(accepted_total), "STROBE_COUNT");
    register_expect(ADDR_LOST_COUNT, 16'(lost_total > 16'hFFFF ? 16'hFFFF : lost_total), "LOST_COUNT");
    register_expect(ADDR_FRAME_COUNT, 16'(frames_done), "FRAME_COUNT");
  endtask

  task automatic fault_registers();
    logic [15:0] expected;
    for (int r = 0; r < REGIONS; r++) begin
      for (int b = 0; b < REGION_COLUMNS; b++)
        expected[b] = column_faulty[REGION_COLUMNS * r + b];
      register_expect(ADDR_FAULT0 + 6'(r), expected, $sformatf("FAULT%0d", r));
    end
  endtask

  // ---------------------------------------------------------------- start and end

  task automatic start_up();
    rst_assert_time     = 0.0;
    reg_rst_assert_time = 0.0;
    rst_hold            = random_range(RST_MIN_CYCLES, 3 * RST_MIN_CYCLES);
    reg_rst_hold        = random_range(REG_RST_MIN, 2 * REG_RST_MIN);
    wait_rst_release();
    register_check(ADDR_SETTLE);
  endtask

  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d cycles=%0d strobes=%0d frames=%0d words=%0d clusters=%0d reads=%0d advances=%0d resets=%0d failures=%0d",
             test_name, seed, cycle, total_strobes, total_frames, total_words, total_clusters,
             total_reads, total_advances, resets_applied, failures);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  task automatic run_test();
    start_up();
    case (test_name)
      "directed":   test_directed();
      "random":     test_random();
      "backtoback": test_back_to_back();
      "latency":    test_latency();
      "bufferfull": test_buffer_full();
      "slots":      test_slots();
      "masks":      test_masks();
      "stuck":      test_stuck();
      "reset":      test_reset();
      "regreset":   test_register_resets();
      "workload":   test_workload();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    final_registers();
    finish_run();
  endtask

  // ---------------------------------------------------------------- test: clusters and frame codes
  task automatic test_directed();
    int stage;
    int base;

    watchdog_us = 1000.0;
    set_settle(16);

    // cluster word 0000 and words that share bits 11:2 with frame codes
    stage = new_stage();
    stage_hit(stage, 0, 0);
    request_strobe(PATTERN_STAGED, stage);
    wait_idle_builder();

    stage = new_stage();
    stage_run(stage, 0, 1021, 3, 1);
    stage_run(stage, 127, 1021, 3, 1);
    stage_hit(stage, 15, 1023);
    stage_run(stage, 16, 1022, 2, 1);
    stage_hit(stage, 31, 1021);
    stage_hit(stage, 31, 1023);
    stage_hit(stage, 32, 1020);
    stage_hit(stage, 32, 1022);
    stage_hit(stage, 47, 1022);
    stage_run(stage, 48, 0, 3, 1);
    stage_hit(stage, 63, 0);
    stage_hit(stage, 63, 2);
    stage_run(stage, 64, 1019, 5, 1);
    stage_run(stage, 79, 1017, 4, 2);
    request_strobe(PATTERN_STAGED, stage);
    wait_idle_builder();

    // every column at 1023, then every column at 1021 to 1023
    stage = new_stage();
    for (int c = 0; c < COLUMNS; c++)
      stage_hit(stage, c, 1023);
    request_strobe(PATTERN_STAGED, stage);
    stage = new_stage();
    for (int c = 0; c < COLUMNS; c++)
      stage_run(stage, c, 1021, 3, 1);
    request_strobe(PATTERN_STAGED, stage);
    wait_idle_builder();

    // merge cases, one per column of region 2
    stage = new_stage();
    base = 200;
    stage_run(stage, 32, base, 1, 1);
    stage_run(stage, 33, base, 2, 1);
    stage_run(stage, 34, base, 2, 2);
    stage_run(stage, 35, base, 3, 1);
    stage_run(stage, 36, base, 4, 1);
    stage_hit(stage, 37, base);
    stage_hit(stage, 37, base + 2);
    stage_hit(stage, 37, base + 3);
    stage_run(stage, 38, base, 3, 2);
    stage_run(stage, 39, base, 2, 3);
    stage_hit(stage, 40, base);
    stage_hit(stage, 40, base + 1);
    stage_hit(stage, 40, base + 3);
    stage_hit(stage, 40, base + 4);
    stage_run(stage, 41, base, 20, 1);
    stage_run(stage, 42, base, 10, 2);
    stage_run(stage, 43, base, 10, 3);
    stage_run(stage, 44, 0, 7, 1);
    stage_run(stage, 45, 1014, 10, 1);
    stage_run(stage, 46, 0, 30, 1);
    stage_run(stage, 47, 500, 6, 4);
    request_strobe(PATTERN_STAGED, stage);
    wait_idle_builder();

    // a single hit, then an empty strobe, after an idle builder and at the minimum spacing
    for (int i = 0; i < 4; i++) begin
      stage = new_stage();
      stage_hit(stage, random_range(0, COLUMNS - 1), random_range(0, 1023));
      request_strobe(PATTERN_STAGED, stage);
      request_strobe(PATTERN_EMPTY, -1, (i < 2) ? MIN_STROBE_SPACE : random_range(5, 40));
      wait_idle_builder();
    end

    // sixteen clusters left open in one region when its columns run empty
    for (int r = 0; r < REGIONS; r += 3) begin
      stage = new_stage();
      for (int b = 0; b < REGION_COLUMNS; b++)
        stage_hit(stage, REGION_COLUMNS * r + b, 300);
      request_strobe(PATTERN_STAGED, stage);
      request_strobe(PATTERN_EMPTY);
      stage = new_stage();
      for (int b = 0; b < REGION_COLUMNS; b++)
        stage_run(stage, REGION_COLUMNS * r + b, 700 + b, 2, 1);
      request_strobe(PATTERN_STAGED, stage);
      stage = new_stage();
      stage_hit(stage, REGION_COLUMNS * r + 15, 5);
      request_strobe(PATTERN_STAGED, stage);
      wait_idle_builder();
    end

    // random strobes with hits pushed to the address ends
    hit_chance = 30;
    hit_max    = 5;
    for (int i = 0; i < 10; i++)
      request_strobe(PATTERN_RANDOM, -1, random_range(4, 30));
  endtask

  // ---------------------------------------------------------------- test: every region and column
  task automatic test_random();
    int missing;

    watchdog_us = 1500.0;
    set_settle(random_range(0, 24));
    hit_chance = 50;
    hit_max    = 6;
    for (int i = 0; i < 40; i++)
      request_strobe(PATTERN_RANDOM, -1, random_range(4, 60));
    drain();

    missing = 0;
    for (int c = 0; c < COLUMNS; c++)
      if (column_total_reads[c] == 0)
        missing++;
    if (missing > 0)
      fail($sformatf("%0d columns never read", missing));
  endtask

  // ---------------------------------------------------------------- test: strobes at the minimum spacing
  task automatic test_back_to_back();
    int stage;
    int region;
    int column;

    watchdog_us = 1500.0;
    set_settle(random_range(8, 20));

    // strobe 2 queued while strobe 1 is read, with one hit in the same region
    for (int i = 0; i < 12; i++) begin
      region = random_range(0, REGIONS - 1);
      stage = new_stage();
      for (int b = 0; b < REGION_COLUMNS; b++)
        if (random_range(0, 3) != 0)
          stage_run(stage, REGION_COLUMNS * region + b, random_range(0, 900), random_range(1, 5),
                    random_range(1, 4));
      request_strobe(PATTERN_STAGED, stage);
      stage = new_stage();
      column = REGION_COLUMNS * region + ((i % 3 == 0) ? 15 : random_range(0, 15));
      stage_hit(stage, column, random_range(0, 1023));
      request_strobe(PATTERN_STAGED, stage);
      if (i % 2 == 1)
        request_strobe(PATTERN_EMPTY);
      wait_idle_builder();
    end

    // bursts at four cycles
    hit_chance = 40;
    hit_max    = 4;
    for (int burst = 0; burst < 3; burst++) begin
      for (int i = 0; i < 10; i++)
        request_strobe((i % 4 == 3) ? PATTERN_EMPTY : PATTERN_RANDOM);
      wait_idle_builder();
    end
  endtask

  // ---------------------------------------------------------------- test: header latency
  task automatic test_latency();
    int stage;
    watchdog_us = 1000.0;
    set_settle(random_range(4, 16));
    hit_chance = 10;
    hit_max    = 3;
    for (int i = 0; i < 30; i++) begin
      wait_idle_builder();
      wait_cycles(random_range(0, 12));
      case (i % 3)
        0: request_strobe(PATTERN_EMPTY);
        1: begin
          stage = new_stage();
          stage_hit(stage, random_range(0, COLUMNS - 1), random_range(0, 1023));
          request_strobe(PATTERN_STAGED, stage);
        end
        default: request_strobe(PATTERN_RANDOM);
      endcase
    end
    drain();
    $display("header latency: %0d strobes measured, at most %0d edges", latency_checks, latency_max);
    if (latency_checks < 20)
      fail($sformatf("only %0d strobes met an idle frame builder", latency_checks));
  endtask

  // ---------------------------------------------------------------- test: region buffer full
  // STROBE_SLOTS is accepted from 4 to 16, so at most 17 slot entries. A ready strobe reaches
  // the regions a few cycles after its settle time, and 32 cycles leave room for that.
  localparam int MAX_ENTRIES  = 17;
  localparam int READY_MARGIN = 32;

  task automatic test_buffer_full();
    int          stage;
    int          address;
    int          busy_before;
    int          first_id;
    int          entries;
    int          strobe_limit;
    int          waited;
    bit          stopped;
    logic [15:0] status;

    watchdog_us = 1500.0;
    set_settle(16);
    register_write(ADDR_ALMOST_FULL, 16'd100);

    // strobe A: regions 0 to 6 moderate, region 7 far over 256 words
    stage = new_stage();
    for (int c = 0; c < 7 * REGION_COLUMNS; c++)
      stage_run(stage, c, random_range(0, 20), 4, random_range(3, 60));
    for (int c = 7 * REGION_COLUMNS; c < COLUMNS; c++) begin
      address = random_range(0, 10);
      for (int i = 0; i < 18; i++) begin
        stage_hit(stage, c, address);
        address += random_range(3, 50);
        if (address > 1023)
          break;
      end
    end
    request_strobe(PATTERN_STAGED, stage);

    // strobe B: regions 0 and 3 over 256 words while A is still sent
    stage = new_stage();
    for (int c = 0; c < COLUMNS; c++) begin
      if (c / REGION_COLUMNS == 0 || c / REGION_COLUMNS == 3)
        stage_run(stage, c, random_range(0, 15), 19, 3 + (c % 2) * 2);
      else if (random_range(0, 1) == 0)
        stage_run(stage, c, random_range(0, 900), 3, random_range(1, 5));
    end
    request_strobe(PATTERN_STAGED, stage);

    hit_chance = 60;
    hit_max    = 6;
    for (int i = 0; i < 4; i++)
      request_strobe(PATTERN_RANDOM);

    busy_before = int'(busy_cycles);
    drain(5000);
    $display("buffer full: largest region %0d words in one frame, busy for %0d cycles",
             region_words_max, busy_cycles - busy_before);
    if (region_words_max <= 256)
      fail($sformatf("no region exceeded 256 words in one strobe (largest %0d)", region_words_max));
    if (busy_cycles - busy_before < 20)
      fail("almost-full never held busy");

    // Strobes of 144 clusters in every region, queued one at a time until the trigger stops on
    // busy. ALMOST_FULL above the buffer size leaves busy to the slots, so the trigger stops with
    // every entry held, the spare included, and one strobe still queued. That strobe follows
    // once two frames have been sent and takes the entry of the first again. Each region reads
    // the first strobe for at least 144 cycles while the ready strobes of every other entry
    // arrive, and ends each later one while the frames before it are still sent.
    register_write(ADDR_ALMOST_FULL, 16'h01FF);
    first_id = accepted_total;
    strobe_limit = MAX_ENTRIES + 1;
    void'($value$plusargs("full_strobes=%d", strobe_limit));
    stopped = 1'b0;
    while (!stopped && accepted_total - first_id < strobe_limit) begin
      request_full_strobe();
      waited = 0;
      while (request_queue.size() > 0 && waited < 20) begin
        @(clk_stepped);
        waited++;
      end
      stopped = request_queue.size() > 0;
    end

    // the entry count is the slots held when the trigger has stopped
    register_read(ADDR_STATUS, status);
    entries = int'(status[8:4]);
    $display("buffer full: %0d strobes launched, then STATUS %04h with %0d slot entries held",
             accepted_total - first_id, status, entries);
    if (entries != accepted_total - first_id || status[1] !== 1'b1)
      fail($sformatf("STATUS %04h with %0d strobes of 144 clusters held, expected them all and busy",
                     status, accepted_total - first_id));
    if (!stopped && strobe_limit > MAX_ENTRIES)
      fail($sformatf("%0d strobes launched without busy", accepted_total - first_id));
    if (entries < 1)
      return;

    drain(5000);
    for (int r = 0; r < REGIONS; r++)
      if (frames_done < accepted_total && !region_advance.exists(frames_done * REGIONS + r))
        fail($sformatf("frame %0d waits on region %0d, which never ended that strobe", frames_done, r));
    word_count_check(first_id, entries);
    ready_trail_check(first_id, entries);
  endtask

  task automatic request_full_strobe();
    int stage;
    int step;
    stage = new_stage();
    for (int c = 0; c < COLUMNS; c++) begin
      step = random_range(3, 100);
      stage_run(stage, c, random_range(0, 1023 - 8 * step), 9, step);
    end
    request_strobe(PATTERN_STAGED, stage);
  endtask

  // A word count of the strobe manager passes 128 and drains when a region ends a strobe with
  // at least 128 words before the frame builder reaches it. An entry follows the number of
  // strobes accepted since rst_n modulo the entry count, not the strobe ID, so frame k (counted
  // from 0 after rst_n) uses entry k modulo the entries. The two part after an ID wrap, since
  // 65,536 modulo 9 is 7.
  function automatic void word_count_check(int first_id, int entries);
    bit reached [int];
    int key;
    int missing;

    for (int id = first_id; id < frames_done; id++)
      for (int r = 0; r < REGIONS; r++) begin
        key = id * REGIONS + r;
        // eight cycles cover the event hop into the counts and the frame builder's output
        if (region_words.exists(key) && region_words[key] >= 128 && region_advance.exists(key)
            && region_advance[key] + 8 <= region_header_step[key])
          reached[(id % entries) * REGIONS + r] = 1'b1;
      end

    missing = 0;
    for (int s = 0; s < entries; s++)
      for (int r = 0; r < REGIONS; r++)
        if (!reached.exists(s * REGIONS + r)) begin
          fail($sformatf("word count of slot %0d and region %0d never held 128 words and drained", s, r));
          missing++;
        end
    $display("buffer full: %0d of %0d word counts held 128 words of one strobe and drained",
             entries * REGIONS - missing, entries * REGIONS);
  endfunction

  // A region trails by n ready strobes when it ends a strobe after the n strobes launched behind
  // it are past their settle time, so that it holds n strobe starts. With every entry held that
  // is one less than the entries, and each region must reach it once.
  function automatic void ready_trail_check(int first_id, int entries);
    int    key;
    int    trail;
    int    longest [REGIONS];
    string trails;

    trails = "";
    for (int r = 0; r < REGIONS; r++) begin
      longest[r] = 0;
      for (int id = first_id; id < frames_done; id++) begin
        key = id * REGIONS + r;
        if (!region_advance.exists(key))
          continue;
        trail = 0;
        for (int later = id + 1; later < matrix_strobes; later++)
          if (visible_from[later] + READY_MARGIN <= region_advance[key])
            trail++;
        if (trail > longest[r])
          longest[r] = trail;
      end
      if (longest[r] < entries - 1)
        fail($sformatf("region %0d trailed by at most %0d ready strobes, expected %0d", r,
                       longest[r], entries - 1));
      trails = {trails, $sformatf(" %0d", longest[r])};
    end
    $display("buffer full: regions 0 to 7 trailed by%s ready strobes, at least %0d expected", trails,
             entries - 1);
  endfunction

  // ---------------------------------------------------------------- test: slots, spare slot and lost strobes
  task automatic test_slots();
    longint      busy_step;
    longint      launch_steps[$];
    int          slots;
    logic [15:0] status;
    int          lost_expected;

    watchdog_us = 3000.0;
    set_settle(255);
    hit_chance = 20;
    hit_max    = 3;

    // the frame builder waits on region 0 for the settle time; the trigger obeys busy
    for (int i = 0; i < 24; i++)
      request_strobe(PATTERN_RANDOM);
    busy_step = -1;
    launch_steps = {};
    for (int t = 0; t < 120; t++) begin
      @(clk_stepped);
      if (strobe)
        launch_steps.push_back(cycle);
      if (busy_step < 0 && busy === 1'b1)
        busy_step = cycle;
    end
    request_queue.delete();
    slots = launch_steps.size() - 1;
    $display("slots: %0d strobes launched before the trigger stopped, busy first seen at cycle %0d",
             launch_steps.size(), busy_step);
    if (slots < 4 || slots > 16 || busy_step < 0) begin
      fail($sformatf("trigger stopped after %0d strobes, STROBE_SLOTS outside 4 to 16", slots + 1));
      return;
    end
    if (busy_step != launch_steps[slots - 1] + 3)
      fail($sformatf("busy seen at cycle %0d, expected 3 edges after strobe %0d at cycle %0d",
                     busy_step, slots, launch_steps[slots - 1]));
    if (launch_steps[slots] != launch_steps[slots - 1] + MIN_STROBE_SPACE)
      fail("the strobe in flight when busy rose was not launched at the minimum spacing");

    register_read(ADDR_STATUS, status);
    if (int'(status[8:4]) != slots + 1 || status[1] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("STATUS %04h with the spare slot taken, expected %0d slots held and busy",
                     status, slots + 1));
    $display("slots: STROBE_SLOTS is %0d (STATUS %04h)", slots, status);
    drain(5000);
    register_expect(ADDR_LOST_COUNT, 16'd0, "LOST_COUNT");

    // the FIFO one slot from full, then strobes at spacings 1 to 4 that ignore busy
    lost_expected = 0;
    for (int spacing = 1; spacing <= 4; spacing++) begin
      wait_idle_builder();
      for (int i = 0; i < slots; i++)
        request_strobe(PATTERN_RANDOM, -1, MIN_STROBE_SPACE, 1'b1);
      request_strobe(PATTERN_RANDOM, -1, spacing, 1'b1);
      request_strobe(PATTERN_RANDOM, -1, spacing, 1'b1, 1'b1);
      request_strobe(PATTERN_RANDOM, -1, spacing, 1'b1, 1'b1);
      lost_expected += 2;
      wait_launched();
      wait_cycles(4);
      register_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1 || int'(status[8:4]) != slots + 1)
        fail($sformatf("STATUS %04h after strobes at spacing %0d, expected lost and %0d slots",
                       status, spacing, slots + 1));
      register_expect(ADDR_LOST_COUNT, 16'(lost_expected), "LOST_COUNT");
      drain(5000);
    end
    final_registers();

    // rst_n clears the lost flag and count
    apply_rst(RST_MIN_CYCLES);
    set_settle(16);
    register_expect(ADDR_STATUS, 16'h0000, "STATUS");
    register_expect(ADDR_LOST_COUNT, 16'h0000, "LOST_COUNT");
    for (int i = 0; i < 3; i++)
      request_strobe(PATTERN_RANDOM);
  endtask

  // ---------------------------------------------------------------- test: masks during reads
  task automatic test_masks();
    int stage;
    int target;
    int masked_first[$];
    int reads_before;
    int column_list[$];
    int mid_strobe;
    int index;

    watchdog_us = 2000.0;
    set_settle(12);

    // masks written before the first strobe
    for (int i = 0; i < 3; i++)
      masked_first.push_back(random_range(0, COLUMNS - 1));
    write_mask_bits(masked_first);
    hit_chance = 40;
    hit_max    = 4;
    request_strobe(PATTERN_RANDOM);
    request_strobe(PATTERN_RANDOM);
    wait_idle_builder();

    mid_strobe = 0;
    for (int i = 0; i < 24; i++) begin
      do
        target = random_range(0, COLUMNS - 1);
      while (column_mask_asked[target]);

      // on odd passes the target is alone in its region, so it is read every sixth cycle
      stage = new_stage();
      stage_run(stage, target, random_range(0, 800), 15, 1);
      stage_hit(stage, target, 1000);
      stage_hit(stage, target, 1003);
      for (int c = 0; c < COLUMNS; c++)
        if (c != target && random_range(0, 3) == 0
            && !(i % 2 == 1 && c / REGION_COLUMNS == target / REGION_COLUMNS))
          stage_run(stage, c, random_range(0, 900), random_range(1, 4), random_range(1, 3));
      request_strobe(PATTERN_STAGED, stage);
      wait_launched();
      index = matrix_strobes - 1;

      while (column_read_count[target] < 1 + (i % 6) && column_strobe[target] == index
             && frames_done < accepted_total)
        @(clk_stepped);
      wait_cycles(i % 12);
      reads_before = column_read_count[target];
      column_list = {target};
      write_mask_bits(column_list);
      if (column_strobe[target] == index && column_read_count[target] < 17)
        mid_strobe++;
      $display("masks: column %0d masked after %0d reads, %0d read in all", target, reads_before,
               (column_strobe[target] == index) ? column_read_count[target] : 17);
      drain();
    end
    $display("masks: %0d of 24 mask writes landed while the column still held hits", mid_strobe);
    if (mid_strobe < 12)
      fail($sformatf("only %0d mask writes landed mid-strobe", mid_strobe));

    mask_sweep();

    for (int i = 0; i < 3; i++)
      request_strobe(PATTERN_RANDOM);
  endtask

  // clk cycle in which the port samples a request that the master starts now
  function automatic longint next_request_cycle();
    return cycle_at(reg_edge_time + 2.0 * reg_period);
  endfunction

  // One column is read every sixth cycle. In each strobe its mask is written so that the
  // request reaches the port a given number of cycles after a read pulse.
  task automatic mask_sweep();
    int     target;
    int     stage;
    int     offset;
    int     waited;
    int     column_list[$];
    longint request_cycle;
    longint pulse_before;
    longint deadline;
    bit     reached [MIN_PULSE_SPACE];
    int     distinct;

    target = random_range(0, COLUMNS - 1);
    watch_column = target;
    foreach (reached[i])
      reached[i] = 1'b0;

    for (int point = 0; point < 3 * MIN_PULSE_SPACE; point++) begin
      apply_rst(RST_MIN_CYCLES);
      settle_matrix = int'(RESET_SETTLE);
      stage = new_stage();
      stage_run(stage, target, random_range(0, 900), 40, 1);
      request_strobe(PATTERN_STAGED, stage);
      wait_launched();
      watch_pulses.delete();

      offset = point % MIN_PULSE_SPACE;
      waited = 0;
      do begin
        @(reg_stepped);
        waited++;
      end while (waited < 80
                 && !(column_read_count[target] >= 1 + point / MIN_PULSE_SPACE
                      && (next_request_cycle() - column_last_pulse[target]) % MIN_PULSE_SPACE == offset));
      if (waited >= 80) begin
        fail($sformatf("mask sweep: column %0d not read before offset %0d could be set", target, offset));
        continue;
      end

      request_cycle = next_request_cycle();
      column_list = {target};
      write_mask_bits(column_list);
      deadline = ack_edge_cycle + 2;
      for (int i = 1; i < watch_pulses.size(); i++)
        if (watch_pulses[i] - watch_pulses[i-1] != MIN_PULSE_SPACE)
          fail($sformatf("mask sweep: column %0d read pulses %0d cycles apart while alone in its region",
                         target, watch_pulses[i] - watch_pulses[i-1]));

      pulse_before = -1;
      foreach (watch_pulses[i])
        if (watch_pulses[i] <= request_cycle)
          pulse_before = watch_pulses[i];
      if (watch_pulses[$] > deadline)
        fail($sformatf("mask sweep: column %0d pulsed at cycle %0d, after its mask write took effect at %0d",
                       target, watch_pulses[$], deadline));
      if (pulse_before >= 0 && request_cycle - pulse_before < MIN_PULSE_SPACE)
        reached[request_cycle - pulse_before] = 1'b1;
      $display("mask sweep: request %0d cycles after a read pulse, last pulse at %0d, acknowledge at %0d",
               request_cycle - pulse_before, watch_pulses[$] - request_cycle, ack_edge_cycle - request_cycle);
      drain();
    end
    watch_column = -1;

    distinct = 0;
    foreach (reached[i])
      if (reached[i])
        distinct++;
    $display("mask sweep: %0d of %0d offsets against a read pulse reached", distinct, MIN_PULSE_SPACE);
    if (distinct < MIN_PULSE_SPACE)
      fail($sformatf("mask sweep reached %0d of %0d offsets", distinct, MIN_PULSE_SPACE));
  endtask

  // ---------------------------------------------------------------- test: stuck column
  task automatic test_stuck();
    int          stage;
    int          targets[REGIONS];
    bit          set_stuck[REGIONS];
    int          last;
    int          pending;
    int          waited;
    logic [15:0] status;

    watchdog_us = 1500.0;
    for (int mode = 1; mode <= 2; mode++) begin
      set_settle(10);
      hit_chance = 40;
      hit_max    = 4;
      request_strobe(PATTERN_RANDOM);
      wait_idle_builder();

      // one stuck column in every region, each placed differently against its last read
      stage = new_stage();
      for (int r = 0; r < REGIONS; r++) begin
        targets[r]   = REGION_COLUMNS * r + random_range(0, 15);
        set_stuck[r] = 1'b0;
        stage_run(stage, targets[r], random_range(100, 300), 8, 40);
      end
      for (int c = 0; c < COLUMNS; c++)
        if (c % REGION_COLUMNS != targets[c / REGION_COLUMNS] % REGION_COLUMNS && random_range(0, 2) == 0)
          stage_run(stage, c, random_range(0, 900), random_range(1, 5), random_range(1, 3));
      request_strobe(PATTERN_STAGED, stage);
      wait_launched();

      pending = REGIONS;
      waited  = 0;
      while (pending > 0 && waited < 2000) begin
        @(clk_stepped);
        waited++;
        for (int r = 0; r < REGIONS; r++) begin
          if (set_stuck[r] || column_read_count[targets[r]] < 2)
            continue;
          last = column_last_read[targets[r]];
          case (r)
            0: stuck_address[targets[r]] = last;
            1: stuck_address[targets[r]] = random_range(0, last - 1);
            2: stuck_address[targets[r]] = last + 1;
            3: stuck_address[targets[r]] = last + 2;
            4: stuck_address[targets[r]] = last + 3;
            5: stuck_address[targets[r]] = last + random_range(4, 255);
            6: stuck_address[targets[r]] = last + random_range(256, 1023 - last);
            default: stuck_address[targets[r]] = 1023;
          endcase
          stuck_mode[targets[r]] = mode;
          column_stuck_ever[targets[r]] = 1'b1;
          set_stuck[r] = 1'b1;
          pending--;
          if (mode == 1)
            $display("stuck: column %0d held at address %0d after a read of %0d", targets[r],
                     stuck_address[targets[r]], last);
          else
            $display("stuck: column %0d held valid with random addresses after a read of %0d",
                     targets[r], last);
        end
      end
      if (pending > 0)
        fail($sformatf("%0d stuck columns never read twice", pending));
      drain();
      for (int r = 0; r < REGIONS; r++)
        if (!column_faulty[targets[r]])
          fail($sformatf("stuck column %0d never read out of order", targets[r]));

      for (int i = 0; i < 4; i++)
        request_strobe(PATTERN_RANDOM, -1, random_range(4, 40));
      drain();
      fault_registers();
      register_read(ADDR_STATUS, status);
      if (status[2] !== 1'b1)
        fail($sformatf("STATUS %04h lacks the faulty column bit", status));
      final_registers();

      apply_rst(RST_MIN_CYCLES);
      fault_registers();
    end
    set_settle(10);
    for (int i = 0; i < 3; i++)
      request_strobe(PATTERN_RANDOM);
  endtask

  // ---------------------------------------------------------------- test: rst_n alone in traffic
  task automatic test_reset();
    int              column_list[$];
    int              length;
    int              queued;
    int              done_before;
    strobe_request_t request;

    watchdog_us = 2000.0;
    settle_matrix = 16;
    column_list = {random_range(0, COLUMNS - 1), random_range(0, COLUMNS - 1)};
    write_mask_bits(column_list);
    hit_chance = 40;
    hit_max    = 5;
    for (int i = 0; i < 400; i++)
      request_strobe(PATTERN_RANDOM, -1, random_range(4, 30));

    for (int i = 0; i < 6; i++) begin
      wait_cycles(random_range(150, 500));

      // two passes cut the readout in the cycle of a trailer or the one after
      if (i >= 4) begin
        done_before = frames_done;
        while (frames_done == done_before)
          @(clk_stepped);
        wait_cycles(i - 4);
      end
      queued = request_queue.size();
      length = (i < 2 || i == 4) ? RST_MIN_CYCLES : random_range(RST_MIN_CYCLES + 1, 40);
      $display("reset: rst_n for %0d cycles at cycle %0d, %0d frames done", length, cycle + 1,
               frames_done);
      @(clk_stepped);
      rst_assert_time = $realtime;
      rst_hold        = length;
      rst_n           = 1'b0;
      request.pattern     = PATTERN_RANDOM;
      request.stage       = -1;
      request.gap         = 0;
      request.ignore_busy = 1'b0;
      request.expect_lost = 1'b0;
      request_queue.push_front(request);
      if (i == 1) begin
        request.ignore_busy = 1'b1;
        request_queue.push_front(request);
      end
      while (in_reset || request_queue.size() > queued)
        @(clk_stepped);
      $display("reset: first strobe launched %0d cycles after the release of rst_n",
               last_launch_step - release_step);

      // the first strobe after reset runs with the reset values; masks follow
      column_list = {random_range(0, COLUMNS - 1)};
      write_mask_bits(column_list);
      register_write(ADDR_SETTLE, 16'd16);
    end
    wait_cycles(200);
    request_queue.delete();
    if (strobes_in_reset == 0)
      fail("no strobe was sent during reset");
    drain();

    // shift with the resets released, then the register port across rst_n
    scan_shift_sequence();
    port_resets_slow_clock();
    port_resets_test_mode();
    for (int i = 0; i < 3; i++)
      request_strobe(PATTERN_RANDOM, -1, random_range(4, 30));
  endtask

  // ---------------------------------------------------------------- scan shift with the resets released
  // The sequence draws its inputs from a seed of its own (plusarg shift_seed), so that it does not
  // move when the run before it changes. Seed 4 draws 586 cycles, more than the 512 after which a
  // region's fill level passes 0 (see drive_random_inputs). Nothing is judged from the first scan
  // edge until both resets are asserted again, because the stitched chains of a netlist shift in
  // that time.
  localparam real SCAN_PERIOD     = 40.0;
  localparam int  SHIFT_SEED      = 4;
  localparam int  SHIFT_CYCLES_LO = 300;
  localparam int  SHIFT_CYCLES_HI = 600;

  task automatic scan_shift_sequence();
    longint unsigned saved_state;
    int              shift_seed;
    int              length;

    saved_state = random_state;
    shift_seed  = SHIFT_SEED;
    void'($value$plusargs("shift_seed=%d", shift_seed));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(shift_seed) * 64'h9E37_79B9_7F4A_7C15);
    repeat (8)
      void'(random_word());
    length = random_range(SHIFT_CYCLES_LO, SHIFT_CYCLES_HI);

    // both resets, then shift mode
    @(clk_stepped);
    rst_hold            = 0;
    reg_rst_hold        = 0;
    rst_assert_time     = $realtime;
    reg_rst_assert_time = $realtime;
    rst_n               = 1'b0;
    reg_rst_n           = 1'b0;
    wait_cycles(RST_MIN_CYCLES);
    test_mode = 1'b1;
    scan_en   = 1'b1;

    // both clock ports on the scan clock, the resets released in its low phase
    scan_clock = 1'b1;
    wait (clk_parked && reg_clk_parked);
    #(SCAN_PERIOD / 2.0);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #(SCAN_PERIOD / 2.0);
    repeat (length) begin
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(SCAN_PERIOD / 4.0);
      drive_random_inputs();
      #(SCAN_PERIOD / 4.0);
      clk     = 1'b0;
      reg_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end

    // both resets, the mode back to 0, then the functional clocks
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(SCAN_PERIOD / 2.0);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    strobe    = 1'b0;
    reg_req   = 1'b0;
    scan_in   = '0;
    #(SCAN_PERIOD / 2.0);
    rst_assert_time     = $realtime;
    reg_rst_assert_time = $realtime;
    rst_hold            = RST_MIN_CYCLES;
    reg_rst_hold        = REG_RST_MIN;
    clear_epoch();
    scan_clock = 1'b0;
    $display("scan shift: %0d cycles of %0.0f ns with both resets released (shift seed %0d)", length,
             SCAN_PERIOD, shift_seed);
    random_state = saved_state;
    wait_rst_release();
    register_check(ADDR_SETTLE);
  endtask

  // One column in sixteen shows a hit, so that a region writes seldom. Its fill level, whose
  // clock gate scan_en holds open, then counts down by one a cycle and passes 0 after 512.
  function automatic void drive_random_inputs();
    for (int i = 0; i < 4; i++)
      mtx_valid[32*i +: 32] = random_word() & random_word() & random_word() & random_word();
    for (int i = 0; i < 40; i++)
      mtx_addr[32*i +: 32] = random_word();
    strobe    = 1'(random_word());
    reg_req   = 1'(random_word());
    reg_we    = 1'(random_word());
    reg_addr  = 6'(random_word());
    reg_wdata = 16'(random_word());
    scan_in   = 9'(random_word());
  endfunction

  // ---------------------------------------------------------------- register port across rst_n
  // An access with rst_n asserted delay ns after the reg_clk edge at whose step the master raises
  // reg_req. A delay below reg_drive asserts it before the request.
  task automatic access_across_rst(bit write, logic [5:0] address, logic [15:0] value, real delay);
    fork
      if (write)
        register_write(address, value);
      else
        register_check(address);
      begin
        @(posedge reg_clk);
        #(delay);
        rst_assert_time = $realtime;
        rst_hold        = RST_MIN_CYCLES;
        rst_n           = 1'b0;
      end
    join
    wait_rst_release();
  endtask

  // A failing point can leave the port stuck, so both resets end the check.
  task automatic port_check_end(int failures_before);
    if (failures != failures_before) begin
      reg_rst_assert_time = $realtime;
      reg_rst_hold        = REG_RST_MIN;
      reg_rst_n           = 1'b0;
      apply_rst(RST_MIN_CYCLES);
      wait_rst_release();
      wait_reg_cycles(4);
    end
    fail_scope = "";
  endtask

  // With reg_clk at 100 ns, an rst_n of 8 clk cycles can fall between two reg_clk edges. It is
  // placed at three offsets in every reg_clk cycle of a write and of a read of SETTLE, two of
  // them between edges. Each write is read back without a reset, and each cut read must return
  // what SETTLE holds when reg_ack is seen. The check stops at the first failing point.
  localparam real SLOW_REG_PERIOD = 100.0;

  task automatic port_resets_slow_clock();
    real         offsets[3] = '{1.0, 30.0, 65.0};
    real         nominal;
    real         start;
    real         delay;
    int          span;
    int          points;
    int          failures_before;
    logic [15:0] value;

    nominal    = reg_period;
    reg_period = SLOW_REG_PERIOD;
    wait_reg_cycles(2);
    start = $realtime;
    register_write(ADDR_SETTLE, 16'h005A);
    span = int'($ceil(($realtime - start) / reg_period));

    points = 0;
    failures_before = failures;
    for (int k = 0; k <= span && failures == failures_before; k++)
      foreach (offsets[o]) begin
        delay = k * reg_period + offsets[o];
        value = 16'(8'h40 + 3 * k + o);
        fail_scope = $sformatf("port at reg_clk 100 ns, rst_n %0.0f ns into a write of SETTLE: ", delay);
        access_across_rst(1'b1, ADDR_SETTLE, value, delay);
        register_check(ADDR_SETTLE);
        fail_scope = $sformatf("port at reg_clk 100 ns, rst_n %0.0f ns into a read of SETTLE: ", delay);
        access_across_rst(1'b0, ADDR_SETTLE, '0, delay);
        points++;
        if (failures != failures_before)
          break;
      end
    port_check_end(failures_before);
    $display("port resets: reg_clk at %0.0f ns, rst_n at %0d points of a write and a read over %0d cycles",
             reg_period, points, span + 1);
    reg_period = nominal;
    wait_reg_cycles(2);
  endtask

  // In test mode the reset synchronizers are bypassed. rst_n of 8.7 clk cycles is placed at each
  // clk cycle of a write of ALMOST_FULL, and the master then raises a read of SETTLE at once or
  // stays idle. ALMOST_FULL is read back after the reset.
  task automatic port_resets_test_mode();
    int          span;
    int          points;
    int          failures_before;
    longint      start_cycle;
    string       following;
    logic [15:0] value;

    set_test_mode(1'b1);
    start_cycle = cycle;
    register_write(ADDR_ALMOST_FULL, 16'h0104);
    span = int'(cycle - start_cycle) + 2;

    points = 0;
    failures_before = failures;
    for (int k = 0; k <= span && failures == failures_before; k++)
      for (int follow = 0; follow < 2; follow++) begin
        value     = 16'h0100 | 16'(k);
        following = (follow == 1) ? "a read of SETTLE following" : "no request following";
        fail_scope = $sformatf("port in test mode, rst_n %0d clk cycles into a write of ALMOST_FULL, %s: ", k,
                               following);
        fork
          begin
            register_write(ADDR_ALMOST_FULL, value);
            if (follow == 1)
              register_check(ADDR_SETTLE);
          end
          begin
            while (!reg_req)
              @(clk_stepped);
            wait_cycles(k);
            #(0.3 * clk_period);
            rst_assert_time = $realtime;
            rst_hold        = RST_MIN_CYCLES;
            rst_n           = 1'b0;
          end
        join
        wait_rst_release();
        wait_reg_cycles(3);
        register_check(ADDR_ALMOST_FULL);
        points++;
        if (failures != failures_before)
          break;
      end
    port_check_end(failures_before);
    $display("port resets: test mode, rst_n at %0d points of a write over %0d clk cycles", points, span + 1);
    set_test_mode(1'b0);
  endtask

  // ---------------------------------------------------------------- test: register port resets
  task automatic test_register_resets();
    logic [15:0] data;
    logic [15:0] value;
    longint      start_cycle;
    int          write_cycles;
    int          read_steps;
    bit          given_up;
    int          writes_cut;
    int          span;
    int          held_points;

    watchdog_us = 3000.0;

    // reset values, then every address written and read back
    for (int a = 0; a < 6'h18; a++) begin
      if (a >= 6'h0B && a <= 6'h0F)
        register_expect(6'(a), 16'h0000, "register after reset");
      else
        register_check(6'(a));
    end
    for (int a = 0; a <= 6'h0A; a++) begin
      value = 16'(random_word());
      if (a == ADDR_ALMOST_FULL && value[8:0] == 9'd0)
        value[0] = 1'b1;
      register_write(6'(a), value);
    end
    for (int a = 6'h0B; a < 64; a++)
      register_write(6'(a), 16'(random_word()));
    register_write(ADDR_CONTROL, 16'hFFFF);
    register_expect(ADDR_CONTROL, 16'h0000, "CONTROL with the truncation bit written");
    for (int a = 0; a <= 6'h0A; a++)
      register_check(6'(a));
    for (int a = 6'h0B; a < 64; a++)
      if (a == ADDR_STATUS)
        register_expect(6'(a), 16'h0000, "STATUS");
      else if (a < 6'h18 || random_range(0, 3) == 0)
        register_expect(6'(a), 16'h0000, "read-only or unused register");

    // reg_rst_n alone at each clk cycle of a write
    start_cycle = cycle;
    register_write(ADDR_ALMOST_FULL, 16'h0055);
    write_cycles = int'(cycle - start_cycle);
    $display("register resets: a write takes %0d clk cycles", write_cycles);

    // a read of another register first would take a stale acknowledge
    register_write(ADDR_SETTLE, 16'h00A5);
    writes_cut = 0;
    for (int k = 0; k <= write_cycles + 2; k++) begin
      do
        value = 16'(random_range(1, 511));
      while (value == 16'h00A5 || value == shadow[ADDR_ALMOST_FULL]);

      // on odd passes a cut write is given up, and another register is read first
      restart_cut = (k % 2 == 0);
      fork
        register_write(ADDR_ALMOST_FULL, value);
        begin
          while (!reg_req)
            @(clk_stepped);
          wait_cycles(k);
          reg_rst_assert_time = $realtime;
          reg_rst_hold        = REG_RST_MIN;
          reg_rst_n           = 1'b0;
        end
      join
      restart_cut = 1'b1;
      given_up    = transfer_cut && k % 2 == 1;
      if (transfer_cut)
        writes_cut++;
      register_check(ADDR_SETTLE);
      if (given_up)
        register_write(ADDR_ALMOST_FULL, value);
      register_check(ADDR_ALMOST_FULL);
    end
    $display("register resets: %0d of %0d writes cut by reg_rst_n", writes_cut, write_cycles + 3);
    for (int a = 0; a <= 6'h0A; a++)
      register_check(6'(a));

    // rst_n alone at each reg_clk cycle of a read, and of a write, early and late in the cycle
    register_write(ADDR_SETTLE, 16'h005A);
    register_read(ADDR_SETTLE, data);
    read_steps = access_steps;
    $display("register resets: a read takes %0d reg_clk cycles, rst_n placed at %0d of them",
             read_steps, read_steps + 2);
    for (int k = 0; k <= read_steps + 1; k++) begin
      for (int variant = 0; variant < 4; variant++) begin
        if (shadow[ADDR_SETTLE] != 16'h005A)
          register_write(ADDR_SETTLE, 16'h005A);
        value = 16'(8'h30 + k);
        fork
          if (variant % 2 == 1)
            register_write(ADDR_SETTLE, value);
          else
            register_check(ADDR_SETTLE);
          begin
            while (!reg_req)
              @(reg_stepped);
            wait_reg_cycles(k);
            if (variant >= 2)
              wait_cycles(3);
            rst_assert_time = $realtime;
            rst_hold        = RST_MIN_CYCLES;
            rst_n           = 1'b0;
          end
        join
        wait_rst_release();
        register_check(ADDR_SETTLE);
        register_check(ADDR_MASK0);
      end
    end

    // rst_n alone at each clk cycle of an access whose master keeps reg_req high after reg_ack
    held_points = 0;
    for (int hold = 1; hold <= 3; hold++) begin
      ack_hold = hold;
      start_cycle = cycle;
      register_check(ADDR_ALMOST_FULL);
      span = int'(cycle - start_cycle) + 2;
      for (int write = 0; write < 2; write++) begin
        for (int k = 0; k <= span; k++) begin
          value = 16'h0100 | 16'(k);
          ack_hold = hold;
          fork
            if (write == 1)
              register_write(ADDR_ALMOST_FULL, value);
            else
              register_check(ADDR_ALMOST_FULL);
            begin
              while (!reg_req)
                @(clk_stepped);
              wait_cycles(k);
              rst_assert_time = $realtime;
              rst_hold        = RST_MIN_CYCLES;
              rst_n           = 1'b0;
            end
          join
          ack_hold = 0;
          wait_rst_release();
          register_check(ADDR_ALMOST_FULL);
          register_check(ADDR_SETTLE);
          held_points++;
        end
      end
    end
    ack_hold = 0;
    $display("register resets: rst_n at %0d clk cycles of accesses held after reg_ack", held_points);

    // both resets in traffic with a read in flight, from the state left above
    for (int i = 0; i < 3; i++) begin
      settle_matrix = 16;
      fork
        register_read(ADDR_STROBE_COUNT, data);
        begin
          wait_cycles(random_range(0, 40));
          rst_assert_time = $realtime;
          rst_hold        = random_range(RST_MIN_CYCLES, 20);
          rst_n           = 1'b0;
          wait_cycles(random_range(0, 6));
          reg_rst_assert_time = $realtime;
          reg_rst_hold        = random_range(REG_RST_MIN, 5);
          reg_rst_n           = 1'b0;
        end
      join
      request_strobe(PATTERN_RANDOM);
      wait_rst_release();
      register_check(ADDR_SETTLE);
      register_check(ADDR_ALMOST_FULL);
      register_check(ADDR_MASK0 + 6'(i));
      hit_chance = 40;
      hit_max    = 4;
      for (int s = 0; s < 6; s++)
        request_strobe(PATTERN_RANDOM, -1, random_range(4, 20));
      wait_cycles(random_range(100, 300));
    end

    drain();
    test_mode_registers();
  endtask

  // ---------------------------------------------------------------- test mode
  // The mode inputs change only while rst_n is asserted. The run is in
  // capture mode, test_mode alone: scan_en would shift every flop of a netlist
  // with stitched chains, so the same run could not be simulated there.
  task automatic set_test_mode(logic enable);
    @(clk_stepped);
    rst_assert_time = $realtime;
    rst_hold        = RST_MIN_CYCLES;
    rst_n           = 1'b0;
    test_mode       = enable;
    scan_en         = 1'b0;
    wait_rst_release();
  endtask

  // In test mode each clock gate follows its write enable, as in operation, so a configuration
  // register keeps the value last written. Each read carries other write data, which a gate
  // opened by test_mode would load.
  task automatic test_mode_registers();
    logic [15:0] value;
    logic [15:0] data;

    set_test_mode(1'b1);
    for (int a = 0; a <= ADDR_ALMOST_FULL; a++) begin
      do
        value = 16'(random_word()) & register_field(6'(a));
      while (value == register_reset(6'(a)));
      register_write(6'(a), value);
    end
    for (int a = 0; a <= ADDR_ALMOST_FULL; a++) begin
      do
        value = 16'(random_word());
      while ((value & register_field(6'(a))) == shadow[a]);
      register_access(1'b0, 6'(a), value, data);
      if (data !== shadow[a])
        fail($sformatf("register %02h reads %04h in test mode, expected %04h as last written",
                       a, data, shadow[a]));
    end
    $display("test mode: %0d configuration registers read back the value last written",
             ADDR_ALMOST_FULL + 1);
    set_test_mode(1'b0);
  endtask

  // ---------------------------------------------------------------- test: sustained workload
  task automatic test_workload();
    int     first;
    int     last;
    int     run_first;
    longint words;
    longint cycles;
    real    duty;

    watchdog_us = 1500.0;
    set_settle(16);
    for (int i = 0; i < 24; i++)
      request_strobe(PATTERN_WORKLOAD);
    drain();

    // longest run of frames whose strobes every column had finished before the header
    first = -1;
    last  = -2;
    run_first = -1;
    for (int id = 0; id < frames_done; id++) begin
      if (complete_step.exists(id) && header_step.exists(id) && complete_step[id] + 8 <= header_step[id]) begin
        if (run_first < 0)
          run_first = id;
        if (id - run_first > last - first) begin
          first = run_first;
          last  = id;
        end
      end else
        run_first = -1;
    end
    if (first < 0) begin
      fail("no frame met a complete strobe in every region");
      return;
    end
    words = 0;
    for (int id = first; id <= last; id++)
      words += size_of_frame[id];
    cycles = trailer_step[last] - header_step[first] + 1;
    duty = real'(words) / real'(cycles);
    $display("workload: frames %0d to %0d, %0d words in %0d cycles", first, last, words, cycles);
    $display("FIGURE output_words_per_cycle %0.4f", duty);
    if (cycles < 1000)
      fail($sformatf("measured window of %0d cycles is too short", cycles));
    if (duty < 0.99)
      fail($sformatf("output words per cycle %0.4f below 0.99", duty));
  endtask

endmodule
