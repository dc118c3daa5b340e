// ----------------------------------------------------------------------------
// xprop_tb.sv  Four-state reset check of the control outputs
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD        = 7.518;
  localparam real REG_PERIOD        = 50.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  PORT_RESET_CYCLES = 3;
  localparam int  SETTLE_CYCLES     = 4;
  localparam int  HANDSHAKE_LIMIT   = 40;
  localparam int  REPORT_LIMIT      = 20;

  localparam logic [5:0] ADDRESS_SETTLE       = 6'h08;
  localparam logic [5:0] ADDRESS_STATUS       = 6'h0B;
  localparam logic [5:0] ADDRESS_STROBE_COUNT = 6'h0C;

  // ---------------------------------------------------------------- ports
  logic          clk       = 1'b0;
  logic          reg_clk   = 1'b0;
  logic          rst_n     = 1'b1;
  logic          reg_rst_n = 1'b1;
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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  // ---------------------------------------------------------------- matrix
  // Strobe 0 holds a merged pair and single hits in three regions, strobe 1
  // one hit. The matrix is reset with rst_n and then holds no hits.
  int  strobes_latched = 0;
  int  strobe_launch [0:1];
  bit  hits_enabled = 1'b1;
  int  column_strobe [0:127];
  int  column_next   [0:127];
  int  column_hold   [0:127];

  function automatic int hit_count(int strobe_index, int column);
    if (!hits_enabled) return 0;
    if (strobe_index == 0) begin
      case (column)
        3:       return 2;
        20:      return 1;
        127:     return 1;
        default: return 0;
      endcase
    end
    if (strobe_index == 1 && column == 40) return 1;
    return 0;
  endfunction

  function automatic logic [9:0] hit_address(int strobe_index, int column, int index);
    if (strobe_index == 0 && column == 3) return 10'(100 + index);
    if (strobe_index == 0 && column == 20) return 10'd5;
    if (strobe_index == 0 && column == 127) return 10'd1000;
    if (strobe_index == 1 && column == 40) return 10'd512;
    return 10'd0;
  endfunction

  function automatic bit column_shows_hit(int column, int cycle);
    int strobe_index;
    strobe_index = column_strobe[column];
    if (strobe_index >= strobes_latched) return 1'b0;
    if (cycle < strobe_launch[strobe_index] + SETTLE_CYCLES) return 1'b0;
    return column_next[column] < hit_count(strobe_index, column);
  endfunction

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int c = 0; c < 128; c++) begin
      if (!rst_n) begin
        column_strobe[c] = 0;
        column_next[c]   = 0;
        column_hold[c]   = 0;
      end else if (mtx_read[c] === 1'b1) begin
        if (mtx_valid[c]) begin
          column_next[c] = column_next[c] + 1;
        end else begin
          column_strobe[c] = column_strobe[c] + 1;
          column_next[c]   = 0;
        end
        column_hold[c] = 3;
      end else if (column_hold[c] > 0) begin
        column_hold[c] = column_hold[c] - 1;
      end
      if (column_hold[c] == 0 && rst_n && column_shows_hit(c, cycle)) begin
        mtx_valid[c]         <= 1'b1;
        mtx_addr[10*c +: 10] <= hit_address(column_strobe[c], c, column_next[c]);
      end else begin
        mtx_valid[c]         <= 1'b0;
        mtx_addr[10*c +: 10] <= 10'd0;
      end
    end
  end

  // ---------------------------------------------------------------- inspection
  bit core_outputs_armed = 1'b0;
  bit read_lines_armed   = 1'b0;
  bit in_core_reset      = 1'b0;
  int failures           = 0;
  int words_sent         = 0;
  int acknowledges       = 0;
  bit register_read      = 1'b0;

  task automatic report(string name, string value);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("XPROP unknown %s = %s at %0.3f ns", name, value, $realtime);
  endtask

  task automatic inspect();
    if (core_outputs_armed) begin
      if ($isunknown(busy))      report("busy", $sformatf("%b", busy));
      if ($isunknown(ser_valid)) report("ser_valid", $sformatf("%b", ser_valid));
      if ($isunknown(reg_ack))   report("reg_ack", $sformatf("%b", reg_ack));
      if (ser_valid === 1'b1 && $isunknown(ser_data)) report("ser_data", $sformatf("%h", ser_data));
      if (register_read && reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", $sformatf("%h", reg_rdata));
      if (in_core_reset && busy !== 1'b1) begin
        failures++;
        if (failures <= REPORT_LIMIT) $display("XPROP busy = %b in clk reset at %0.3f ns", busy, $realtime);
      end
    end
    if (read_lines_armed && $isunknown(mtx_read)) report("mtx_read", $sformatf("%h", mtx_read));
  endtask

  always @(posedge clk) begin
    #0.1;
    inspect();
    if (ser_valid === 1'b1) begin
      words_sent++;
      $display("word %h in cycle %0d", ser_data, cycle);
    end
  end

  always @(negedge clk) inspect();

  always @(posedge reg_clk) begin
    #0.1;
    inspect();
  end

  always @(posedge reg_ack) acknowledges++;

  // ---------------------------------------------------------------- stimulus
  task automatic reset_both();
    #1.0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #0.001;
    in_core_reset      = 1'b1;
    core_outputs_armed = 1'b1;
    inspect();
    @(posedge clk);
    #0.001;
    read_lines_armed = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
        #1.0;
        in_core_reset = 1'b0;
        rst_n         = 1'b1;
      end
      begin
        repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
        #1.0;
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic register_access(input logic write, input logic [5:0] address, input logic [15:0] data);
    int waited;
    @(posedge reg_clk);
    #1.0;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req       = 1'b1;
    register_read = !write;
    waited        = 0;
    while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      failures++;
      $display("XPROP no reg_ack for address %h at %0.3f ns", address, $realtime);
    end
    #1.0;
    reg_req       = 1'b0;
    register_read = 1'b0;
    waited        = 0;
    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    #1.0;
  endtask

  task automatic launch_strobe();
    @(posedge clk);
    strobe_launch[strobes_latched] = cycle;
    strobes_latched = strobes_latched + 1;
    #0.5;
    strobe = 1'b1;
    @(posedge clk);
    #0.5;
    strobe = 1'b0;
  endtask

  initial begin
    // power-on reset of both domains from an unknown state
    reset_both();
    register_access(1'b1, ADDRESS_SETTLE, 16'(SETTLE_CYCLES));
    register_access(1'b0, ADDRESS_STATUS, 16'h0000);
    launch_strobe();
    repeat (150) @(posedge clk);
    launch_strobe();
    repeat (12) @(posedge clk);

    // rst_n alone in mid-traffic
    @(negedge clk);
    #1.0;
    rst_n        = 1'b0;
    hits_enabled = 1'b0;
    #0.001;
    in_core_reset = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1.0;
    in_core_reset   = 1'b0;
    rst_n           = 1'b1;
    strobes_latched = 0;
    register_access(1'b1, ADDRESS_SETTLE, 16'(SETTLE_CYCLES));
    launch_strobe();
    repeat (60) @(posedge clk);

    // reg_rst_n alone, then an access in the first cycle after it
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b0;
    repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    register_access(1'b0, ADDRESS_STROBE_COUNT, 16'h0000);
    repeat (40) @(posedge clk);

    if (words_sent < 6) begin
      failures++;
      $display("XPROP only %0d words were sent, the frames did not run", words_sent);
    end
    if (acknowledges < 4) begin
      failures++;
      $display("XPROP only %0d register accesses were acknowledged", acknowledges);
    end
    $display("XPROP cycles %0d words %0d acknowledges %0d", cycle, words_sent, acknowledges);
    if (failures == 0) $display("XPROP PASS");
    else $display("XPROP FAIL %0d", failures);
    $finish;
  end

endmodule
