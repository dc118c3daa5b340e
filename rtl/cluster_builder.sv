// ----------------------------------------------------------------------------
// cluster_builder.sv  Open and closed clusters, merge and writer
// ----------------------------------------------------------------------------

module cluster_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         grant_valid,
  input  logic [3:0]   grant_column,
  input  logic [9:0]   grant_address,
  input  logic [15:0]  column_valid,
  input  logic [15:0]  column_idle,
  input  logic [15:0]  mask,
  input  logic         reading,
  input  logic         strobe_start,

  output logic [15:0]  pending,
  output logic [15:0]  faulty,
  output logic         fault_marked,
  output logic         clusters_empty,

  output logic         write_request,
  output logic [15:0]  write_word
);

  localparam int COLUMNS = 16;

  // ---------------------------------------------------------------- column state
  logic [COLUMNS-1:0]       open_valid;
  logic [COLUMNS-1:0][9:0]  open_address;
  logic [COLUMNS-1:0][1:0]  open_map;
  logic [COLUMNS-1:0]       column_read;
  logic [COLUMNS-1:0][11:0] pending_cluster;

  // ---------------------------------------------------------------- merge decision
  // The granted column's state is read in the cycle after the grant and the
  // decision is registered for the merge edge. That state cannot change in
  // between, because the column is recovering and no other read of it is in
  // flight.
  logic [9:0]  base_address;
  logic [1:0]  base_map;
  logic        base_open;
  logic        base_read;
  logic [10:0] distance;
  logic [1:0]  last_offset;
  logic        not_above;
  logic        extend_one;
  logic        extend_two;

  assign base_address = open_address[grant_column];
  assign base_map     = open_map[grant_column];
  assign base_open    = open_valid[grant_column];
  assign base_read    = column_read[grant_column];

  assign distance    = {1'b0, grant_address} - {1'b0, base_address};
  assign last_offset = base_map[1] ? 2'd2 : {1'b0, base_map[0]};

  // negative distance or at most the last read address
  assign not_above  = base_read & (distance[10] | (distance[9:0] <= {8'd0, last_offset}));
  assign extend_one = base_open & (distance == 11'd1);
  assign extend_two = base_open & (distance == 11'd2);

  // ---------------------------------------------------------------- merge stage
  logic       merge_valid;
  logic [3:0] merge_column;
  logic [9:0] merge_address;
  logic       merge_fault;
  logic       merge_extend_one;
  logic       merge_extend_two;
  logic       merge_open;
  logic       merge_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid      <= 1'b0;
      merge_column     <= '0;
      merge_address    <= '0;
      merge_fault      <= 1'b0;
      merge_extend_one <= 1'b0;
      merge_extend_two <= 1'b0;
      merge_open       <= 1'b0;
      merge_close      <= 1'b0;
    end else begin
      merge_valid      <= grant_valid;
      merge_column     <= grant_column;
      merge_address    <= grant_address;
      merge_fault      <= grant_valid & not_above;
      merge_extend_one <= grant_valid & ~not_above & extend_one;
      merge_extend_two <= grant_valid & ~not_above & ~extend_one & extend_two;
      merge_open       <= grant_valid & ~not_above & ~extend_one & ~extend_two;
      merge_close      <= grant_valid & base_open & (not_above | (~extend_one & ~extend_two));
    end
  end

  assign fault_marked = merge_fault;

  // ---------------------------------------------------------------- close requests
  logic [COLUMNS-1:0] merge_here;
  logic [COLUMNS-1:0] empty_close;
  logic [COLUMNS-1:0] close_now;

  // An empty or masked column's close waits while its pending register is
  // still full, and a masked column's close also waits for its last read to
  // merge.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_close
    assign merge_here[c]  = merge_valid & (merge_column == 4'(c));
    assign empty_close[c] = open_valid[c] & ~pending[c] & column_idle[c] & (mask[c] | (reading & ~column_valid[c]));
    assign close_now[c]   = (merge_here[c] & merge_close) | empty_close[c];
  end

  // ---------------------------------------------------------------- writer choice
  logic [COLUMNS-1:0] write_take;
  logic               lower_pending;
  logic [11:0]        cluster_next;
  logic [3:0]         column_next;

  always_comb begin
    write_take    = '0;
    lower_pending = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      write_take[c] = pending[c] & ~lower_pending;
      lower_pending = lower_pending | pending[c];
    end
  end

  always_comb begin
    cluster_next = '0;
    column_next  = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      cluster_next = cluster_next | ({12{write_take[c]}} & pending_cluster[c]);
      column_next  = column_next | ({4{write_take[c]}} & 4'(c));
    end
  end

  assign write_request = |pending;
  assign write_word    = {column_next, cluster_next};

  // ---------------------------------------------------------------- cluster registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid  <= '0;
      open_map    <= '0;
      column_read <= '0;
      pending     <= '0;
      faulty      <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (close_now[c]) begin
          pending[c]    <= 1'b1;
          open_valid[c] <= 1'b0;
        end else if (write_take[c]) begin
          pending[c] <= 1'b0;
        end

        // a read that closes the open cluster also opens the next one
        if (merge_here[c] && merge_open) begin
          open_valid[c] <= 1'b1;
          open_map[c]   <= 2'b00;
        end else if (merge_here[c] && merge_extend_one) begin
          open_map[c] <= open_map[c] | 2'b01;
        end else if (merge_here[c] && merge_extend_two) begin
          open_map[c] <= open_map[c] | 2'b10;
        end

        if (strobe_start) begin
          column_read[c] <= 1'b0;
        end else if (merge_here[c]) begin
          column_read[c] <= 1'b1;
        end

        if (merge_here[c] && merge_fault) begin
          faulty[c] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- gated cluster registers
  // The open address loads only on a read that opens a cluster, and the
  // pending cluster only when the open cluster closes, so each sits behind
  // its own gate instead of a hold multiplexer. The map bits stay above.
  logic [COLUMNS-1:0] open_load;
  logic [COLUMNS-1:0] address_clk;
  logic [COLUMNS-1:0] pending_clk;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign open_load[c] = merge_here[c] & merge_open;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (open_load[c]),
      .test_enable (scan_enable),
      .gated_clk   (address_clk[c])
    );

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (close_now[c]),
      .test_enable (scan_enable),
      .gated_clk   (pending_clk[c])
    );

    always_ff @(posedge address_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        open_address[c] <= '0;
      end else begin
        open_address[c] <= merge_address;
      end
    end

    always_ff @(posedge pending_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        pending_cluster[c] <= '0;
      end else begin
        pending_cluster[c] <= {open_address[c], open_map[c]};
      end
    end
  end

  assign clusters_empty = ~merge_valid & ~|open_valid & ~|pending;

  // ---------------------------------------------------------------- assertions
  // one pending register per column is enough only while this holds
  merge_pending_free : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !(merge_valid && pending[merge_column]));

  close_with_write : assert property (@(posedge clk) disable iff (!rst_n || scan_enable)
    !(|(close_now & write_take)));

endmodule
