// ----------------------------------------------------------------------------
// reg_port_retry_check.sv  Retry property, bound into reg_port
// ----------------------------------------------------------------------------

module reg_port_retry_check (
  input logic reg_clk,
  input logic rst_n,
  input logic retry,
  input logic xfer_req,
  input logic ack_raised,
  input logic ack_seen,
  input logic core_ready,
  input logic reg_req,
  input logic complete
);

  // retry never holds back an acknowledge that would otherwise complete
  always_comb begin
    if (rst_n) begin
      retry_never_blocks : assert (!(retry && xfer_req && !ack_raised && ack_seen && core_ready && reg_req));
    end
  end

  // retry set by an acknowledge that rst_n cut, then a completed access
  logic retry_seen;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_seen <= 1'b0;
    end else if (retry) begin
      retry_seen <= 1'b1;
    end
  end

  always_comb begin
    retry_then_complete : cover (retry_seen && complete);
  end

endmodule

bind reg_port reg_port_retry_check u_retry_check (.*);
