// ----------------------------------------------------------------------------
// region_unit_write_rule.v  Region with a free-running clk
// ----------------------------------------------------------------------------

module region_unit_write_rule_top (
  input          rst_n,
  input   [15:0] mtx_valid,
  input  [159:0] mtx_addr,
  input   [15:0] mask,
  input    [8:0] almost_full_level,
`ifdef ECO
  input          mode_next,
`endif
  input          strobe_ready,
  input          read_enable
);

  // ---------------------------------------------------------------- clk
  // clk toggles at every step, so one clk cycle is two steps and every
  // input may change between two clk edges. scan_en is low in operation.
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

`ifdef ECO
  // ---------------------------------------------------------------- mode bit
  // CONTROL bit 0 is a clk register that a region reads from the next edge
  // on (specification, section 12.3). Here it takes a free value at every
  // edge and powers up free, which covers every write of the register port
  // and either order of the register file's and the region's reset.
  reg truncation_mode;

  always @(posedge clk)
    truncation_mode <= mode_next;
`endif

  // ---------------------------------------------------------------- region
  region_unit u_region (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .mtx_valid         (mtx_valid),
    .mtx_addr          (mtx_addr),
    .mtx_read          (),
    .mask              (mask),
    .almost_full_level (almost_full_level),
`ifdef ECO
    .truncation_mode   (truncation_mode),
`endif
    .strobe_ready      (strobe_ready),
    .read_enable       (read_enable),
    .read_data         (),
    .write_event       (),
    .done_event        (),
    .done_fault        (),
    .almost_full       (),
    .faulty            ()
  );

endmodule
