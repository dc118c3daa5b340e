// ----------------------------------------------------------------------------
// equiv_cut_units.sv  Port shells of the units checked on their own
// ----------------------------------------------------------------------------

// Every output is a free value in each cycle. The top-level miter ties each
// ECO shell's outputs to its base partner's.

// ---------------------------------------------------------------- region unit
module base_region_unit (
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

  logic [127:0] free;

  equiv_free_value u_free (.value (free));

  assign mtx_read    = free[0 +: 16];
  assign read_data   = free[16 +: 16];
  assign write_event = free[32 +: 1];
  assign done_event  = free[33 +: 1];
  assign done_fault  = free[34 +: 1];
  assign almost_full = free[35 +: 1];
  assign faulty      = free[36 +: 16];

endmodule

module region_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [15:0]  mtx_valid,
  input  logic [159:0] mtx_addr,
  output logic [15:0]  mtx_read,
  input  logic [15:0]  mask,
  input  logic [8:0]   almost_full_level,
  input  logic         truncation_mode,
  input  logic         strobe_ready,
  input  logic         read_enable,
  output logic [15:0]  read_data,
  output logic         write_event,
  output logic         done_event,
  output logic         done_fault,
  output logic         almost_full,
  output logic [15:0]  faulty
);

  logic [127:0] free;

  equiv_free_value u_free (.value (free));

  assign mtx_read    = free[0 +: 16];
  assign read_data   = free[16 +: 16];
  assign write_event = free[32 +: 1];
  assign done_event  = free[33 +: 1];
  assign done_fault  = free[34 +: 1];
  assign almost_full = free[35 +: 1];
  assign faulty      = free[36 +: 16];

endmodule

// ---------------------------------------------------------------- strobe manager
module base_strobe_manager #(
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

  logic [127:0] free;

  equiv_free_value u_free (.value (free));

  assign busy          = free[0 +: 1];
  assign strobe_ready  = free[1 +: 1];
  assign slot_valid    = free[2 +: 1];
  assign slot_id       = free[3 +: 16];
  assign slot_done     = free[19 +: 8];
  assign slot_has_word = free[27 +: 8];
  assign slot_fault    = free[35 +: 1];
  assign lost_flag     = free[36 +: 1];
  assign slots_held    = free[37 +: SLOT_COUNT_BITS];
  assign strobe_count  = free[48 +: 16];
  assign lost_count    = free[64 +: 16];

endmodule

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
  input  logic                       truncation_mode,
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

  logic [127:0] free;

  equiv_free_value u_free (.value (free));

  assign busy          = free[0 +: 1];
  assign strobe_ready  = free[1 +: 1];
  assign slot_valid    = free[2 +: 1];
  assign slot_id       = free[3 +: 16];
  assign slot_done     = free[19 +: 8];
  assign slot_has_word = free[27 +: 8];
  assign slot_fault    = free[35 +: 1];
  assign lost_flag     = free[36 +: 1];
  assign slots_held    = free[37 +: SLOT_COUNT_BITS];
  assign strobe_count  = free[48 +: 16];
  assign lost_count    = free[64 +: 16];

endmodule

// ---------------------------------------------------------------- frame builder
module base_frame_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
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

  logic [127:0] free;

  equiv_free_value u_free (.value (free));

  assign word_taken   = free[0 +: 1];
  assign word_region  = free[1 +: 3];
  assign slot_release = free[4 +: 1];
  assign read_enable  = free[5 +: 8];
  assign ser_data     = free[13 +: 16];
  assign ser_valid    = free[29 +: 1];
  assign frame_count  = free[30 +: 16];

endmodule

module frame_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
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

  logic [127:0] free;

  equiv_free_value u_free (.value (free));

  assign word_taken   = free[0 +: 1];
  assign word_region  = free[1 +: 3];
  assign slot_release = free[4 +: 1];
  assign read_enable  = free[5 +: 8];
  assign ser_data     = free[13 +: 16];
  assign ser_valid    = free[29 +: 1];
  assign frame_count  = free[30 +: 16];

endmodule
