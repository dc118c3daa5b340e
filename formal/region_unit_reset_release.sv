// ----------------------------------------------------------------------------
// region_unit_reset_release.sv  Region state after its reset release
// ----------------------------------------------------------------------------

// Edges since the region's own reset was released, held at 3. Each check
// below holds the region's registers, the captures aside, at their reset
// values for two edges after the release.
module release_window (
  input  logic clk,
  input  logic rst_n,
  output logic in_window
);

  logic [1:0] edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges <= '0;
    end else if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  assign in_window = rst_n & (edges <= 2'd2);

endmodule

// ---------------------------------------------------------------- region sequence
module region_unit_release_check (
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] column_mask,
  input logic        ready_seen,
  input logic [4:0]  ready_count,
  input logic        reading,
  input logic        done_event,
  input logic        done_fault,
  input logic        strobe_fault
);

  logic in_window;

  release_window u_window (.clk, .rst_n, .in_window);

  always_comb begin
    if (in_window) begin
      region_idle : assert (column_mask == '0 && !ready_seen && ready_count == '0 && !reading
                            && !done_event && !done_fault && !strobe_fault);
    end
  end

endmodule

// ---------------------------------------------------------------- arbiter
module region_arbiter_release_check (
  input logic             clk,
  input logic             rst_n,
  input logic             grant_valid,
  input logic [3:0]       grant_column,
  input logic [9:0]       grant_address,
  input logic [15:0]      read_line,
  input logic [15:0][2:0] recovery_count
);

  logic in_window;

  release_window u_window (.clk, .rst_n, .in_window);

  always_comb begin
    if (in_window) begin
      arbiter_idle : assert (!grant_valid && grant_column == '0 && grant_address == '0
                             && read_line == '0 && recovery_count == '0);
    end
  end

endmodule

// ---------------------------------------------------------------- clusters
module cluster_builder_release_check (
  input logic              clk,
  input logic              rst_n,
  input logic              merge_valid,
  input logic [3:0]        merge_column,
  input logic [9:0]        merge_address,
  input logic              merge_fault,
  input logic              merge_extend_one,
  input logic              merge_extend_two,
  input logic              merge_open,
  input logic              merge_close,
  input logic [15:0]       open_valid,
  input logic [15:0][9:0]  open_address,
  input logic [15:0][1:0]  open_map,
  input logic [15:0]       column_read,
  input logic [15:0]       pending,
  input logic [15:0][11:0] pending_cluster,
  input logic [15:0]       faulty
);

  logic in_window;

  release_window u_window (.clk, .rst_n, .in_window);

  always_comb begin
    if (in_window) begin
      merge_idle : assert (!merge_valid && merge_column == '0 && merge_address == '0 && !merge_fault
                           && !merge_extend_one && !merge_extend_two && !merge_open && !merge_close);
      clusters_idle : assert (open_valid == '0 && open_address == '0 && open_map == '0
                              && column_read == '0 && pending == '0 && pending_cluster == '0
                              && faulty == '0);
    end
  end

endmodule

// ---------------------------------------------------------------- buffer
module region_buffer_release_check (
  input logic        clk,
  input logic        rst_n,
  input logic        write_enable,
  input logic [15:0] write_data,
  input logic        write_event,
  input logic [7:0]  write_pointer,
  input logic [7:0]  read_pointer,
  input logic        read_done,
  input logic [15:0] read_data,
  input logic [8:0]  fill_level,
  input logic        below_stop,
  input logic        almost_full
);

  logic in_window;

  release_window u_window (.clk, .rst_n, .in_window);

  always_comb begin
    if (in_window) begin
      buffer_idle : assert (!write_enable && write_data == '0 && !write_event && write_pointer == '0
                            && read_pointer == '0 && !read_done && read_data == '0
                            && fill_level == '0 && below_stop && !almost_full);
    end
  end

endmodule

bind region_unit     region_unit_release_check     u_release_check (.*);
bind region_arbiter  region_arbiter_release_check  u_release_check (.*);
bind cluster_builder cluster_builder_release_check u_release_check (.*);
bind region_buffer   region_buffer_release_check   u_release_check (.*);
