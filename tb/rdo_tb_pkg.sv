// ----------------------------------------------------------------------------
// rdo_tb_pkg.sv  Frame codes, cluster rule and register map for the testbench
// ----------------------------------------------------------------------------

package rdo_tb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int COLUMNS          = 128;
  localparam int REGIONS          = 8;
  localparam int REGION_COLUMNS   = 16;
  localparam int MIN_PULSE_SPACE  = 6;
  localparam int MIN_STROBE_SPACE = 4;
  localparam int RST_MIN_CYCLES   = 8;
  localparam int REG_RST_MIN      = 3;

  // ---------------------------------------------------------------- register map
  localparam logic [5:0] ADDR_MASK0        = 6'h00;
  localparam logic [5:0] ADDR_SETTLE       = 6'h08;
  localparam logic [5:0] ADDR_ALMOST_FULL  = 6'h09;
  localparam logic [5:0] ADDR_CONTROL      = 6'h0A;
  localparam logic [5:0] ADDR_STATUS       = 6'h0B;
  localparam logic [5:0] ADDR_STROBE_COUNT = 6'h0C;
  localparam logic [5:0] ADDR_LOST_COUNT   = 6'h0D;
  localparam logic [5:0] ADDR_FRAME_COUNT  = 6'h0E;
  localparam logic [5:0] ADDR_FAULT0       = 6'h10;

  localparam logic [15:0] RESET_SETTLE      = 16'h0010;
  localparam logic [15:0] RESET_ALMOST_FULL = 16'h00C0;

  // ---------------------------------------------------------------- frame words
  localparam logic [15:0] WORD_HEADER = 16'h0FFD;

  typedef enum int {
    KIND_CLUSTER,
    KIND_HEADER,
    KIND_REGION,
    KIND_TRAILER,
    KIND_RESERVED
  } word_kind_t;

  function automatic word_kind_t word_kind(logic [15:0] word);
    if (word[11:0] == 12'hFFE)
      return KIND_REGION;
    if (word[11:0] == 12'hFFF)
      return KIND_TRAILER;
    if (word == WORD_HEADER)
      return KIND_HEADER;
    if (word[11:2] == 10'h3FF && word[1:0] != 2'b00)
      return KIND_RESERVED;
    if (word[11:2] == 10'h3FE && word[1])
      return KIND_RESERVED;
    return KIND_CLUSTER;
  endfunction

  // bits 15:0 of a writable register that read back
  function automatic logic [15:0] register_field(logic [5:0] address);
    if (address <= 6'h07)
      return 16'hFFFF;
    if (address == ADDR_SETTLE)
      return 16'h00FF;
    if (address == ADDR_ALMOST_FULL)
      return 16'h01FF;
    return 16'h0000;
  endfunction

  function automatic logic [15:0] register_reset(logic [5:0] address);
    if (address == ADDR_SETTLE)
      return RESET_SETTLE;
    if (address == ADDR_ALMOST_FULL)
      return RESET_ALMOST_FULL;
    return 16'h0000;
  endfunction

  // ---------------------------------------------------------------- cluster rule
  function automatic logic [15:0] cluster_word(int column, int address, int hit_map);
    logic [15:0] word;
    word[15:12] = 4'(column % REGION_COLUMNS);
    word[11:2]  = 10'(address);
    word[1:0]   = 2'(hit_map);
    return word;
  endfunction

  // addresses must rise; +1 sets map bit 0, +2 sets map bit 1, else a new cluster
  function automatic void cluster_words(input int column, input int addresses[$],
                                        output int words[$]);
    int open_address;
    int hit_map;
    words = {};
    open_address = -1;
    hit_map = 0;
    foreach (addresses[i]) begin
      if (open_address >= 0 && addresses[i] == open_address + 1)
        hit_map |= 1;
      else if (open_address >= 0 && addresses[i] == open_address + 2)
        hit_map |= 2;
      else begin
        if (open_address >= 0)
          words.push_back(int'(cluster_word(column, open_address, hit_map)));
        open_address = addresses[i];
        hit_map = 0;
      end
    end
    if (open_address >= 0)
      words.push_back(int'(cluster_word(column, open_address, hit_map)));
  endfunction

endpackage
