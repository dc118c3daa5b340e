.. ---------------------------------------------------------------------------
.. 06_scan_and_clock_tree.rst  Scan chains, clock fishbone and repair
.. ---------------------------------------------------------------------------

========================================
Run 06: Scan Chains and Clock Tree
========================================

1 Setup
=======

The placed database of run 05 (STROBE_SLOTS = 4, DIE_HEIGHT = 627.48 um)
went through the new scan and clock tree stages with ``make route
THREADS=8``. Timing in this record uses parasitics estimated from placement,
with propagated clocks, 5% derates and 225/50 ps of uncertainty, from
``flow/timing_report.tcl`` and ``flow/clock_report.tcl``
(build/rdo_periphery/reports/4_cts_*).

2 Scan Chains
=============

``flow/scan_chains.py`` stitches the chains by location after placement.
The clk flops are sorted by x and cut into eight chains of equal length.
Within a chain the flops are taken in vertical stripes about 30 um wide, up
one stripe and down the next, so each chain starts and ends near the bottom
edge. The 48 reg_clk flops form chain 8. A synchronizer's second stage is
moved right behind its first stage, so no chain ends on a first stage and
no first stage feeds a flop other than its own second stage. The tie cells
on scan_out are removed, and every scan_in and scan_out port gets a
sg13g2_buf_2 at the foot of the central column. The script stops if any
scan enable does not trace back to scan_en through buffers. The chains
are listed in build/rdo_periphery/scan_chains.json for the shift
simulation.

The chains came out as follows.

=====  =======  ======  =========================================
Chain  Clock    Flops   Last flop
=====  =======  ======  =========================================
0      clk      1029    g_region[1] read_pointer[7]
1      clk      1029    g_region[0] read_data[4]
2      clk      1029    u_frame_builder entry_word[55]
3      clk      1029    g_region[3] fill_level[2]
4      clk      1029    g_region[4] SRAM write_data[10]
5      clk      1029    g_region[7] read_data[5]
6      clk      1029    g_region[6] SRAM write_address[7]
7      clk      1030    g_region[7] pending_cluster[188]
8      reg_clk  48      u_core_state_sync stage2_q
=====  =======  ======  =========================================

3 Clock Tree
============

The clk pin stands at the foot of the central column next to the notch.
A trunk of sg13g2_buf_16 climbs beside the notch to the spine at 75% of the
height (470.6 um, above the notch top at 376.5 um) and runs to the die
centre at x = 2304 um. Three binary levels of buffers (at offsets of 1152,
576 and 288 um) reach one tap at the centre of each region span, every tap
through the same six buffers and 2016 um of spine, with repeaters no more
than 400 um apart. The central units get a ninth tap from the level-2 node
at x = 1728 um. Sinks join the tap of the span they stand in, and cells of
the central fence the central tap. The tree builder then builds the leaves
below the taps, the ten clock gates' outputs and reg_clk, with at most six
sinks a leaf.

The first try left three problems, each fixed before the run recorded here.

* The SRAM write clock was first taken from the read clock through one
  sg13g2_dlygate4sd3_1, on the idea that a later write clock helps the
  write port's 0.73 ns hold. It does the opposite: the worst hold at A_DIN
  went from -0.612 ns with one delay cell to -1.805 ns with three. Both
  SRAM clock pins now stay on the tree, where the tree builder gives the
  macros a shallower tree about 0.7 ns earlier than the flops at slow. That
  early clock helps the write port's hold and the read data's setup alike,
  and repair padded the rest of the write-port hold outside the halos.
* In shift both clock ports carry the scan clock. reg_clk's own tree had
  0.60 ns of latency at slow against 2.7 ns for clk, and shift hold failed
  by 1.66 ns on the register-port crossings and the reg_rdata outputs. A
  chain of 22 sg13g2_buf_2 at the reg_clk pin now brings the reg_clk
  registers to 2.67 ns at slow and 1.14 ns at fast (REG_CLOCK_DELAY_BUFFERS
  in flow.mk). A separate session then repairs hold with the shift
  constraints (29 buffers).
* With scan_en free in the flow, the functional clocks timed scan_en to
  every SE pin, and setup repair spent its time on 5,972 endpoints that
  only matter at the 40 ns shift period. The flow now sets a false setup
  path from scan_en while it repairs. The sign-off constraints are
  unchanged.

The clock arrivals by tap are given in the next table (ns, mean of early
and late, func mode).

==========  =====  ======================  ======================
Group       Sinks  Slow min / mean / max   Fast min / mean / max
==========  =====  ======================  ======================
central     993    2.470 / 2.700 / 2.761   1.261 / 1.350 / 1.378
region 0    934    2.594 / 2.725 / 2.757   1.299 / 1.355 / 1.371
region 1    1098   2.623 / 2.748 / 2.781   1.315 / 1.367 / 1.383
region 2    532    2.355 / 2.501 / 2.527   1.207 / 1.271 / 1.288
region 3    761    2.441 / 2.464 / 2.478   1.225 / 1.237 / 1.244
region 4    1154   2.618 / 2.762 / 2.884   1.315 / 1.381 / 1.489
region 5    970    2.610 / 2.753 / 2.829   1.315 / 1.375 / 1.444
region 6    917    2.597 / 2.746 / 2.806   1.311 / 1.376 / 1.429
region 7    874    2.588 / 2.728 / 2.789   1.308 / 1.368 / 1.407
SRAM pins   16     1.985 / 2.027 / 2.048   1.049 / 1.072 / 1.095
reg_clk     48     2.663 / 2.666 / 2.669   1.142 / 1.144 / 1.146
==========  =====  ======================  ======================

The groups are sorted by location, not by the tap that drives them, so a
few sinks of a span edge count with their neighbour.

4 Results
=========

Repair after the tree inserted 1,159 hold buffers (1.4% of the area). Of
these, 1,089 stand between a matrix input port and its port buffer, since
the matrix inputs have a minimum input delay of 0 against the mean clock
arrival. 29 pad scan inputs, 15 functional D pins, 15 outputs and only 7
the SRAM A_DIN pins, which confirms the early SRAM clock. The worst slack per corner and mode is given in the
next table.

=================  ==========  ==========  ==========  ==========
Check              func slow   func fast   shift slow  shift fast
=================  ==========  ==========  ==========  ==========
setup (ns)         0.572       1.877       18.671      19.333
hold (ns)          0.198       0.043       0.199       0.029
recovery (ns)      2.290       4.968       23.823      27.090
removal (ns)       0.730       0.240       0.289       0.243
=================  ==========  ==========  ==========  ==========

The cell area after the tree and repair is 1,355,990 um2 with the macros,
47% of the core by the placer's count. ``signoff run
signoff/rdo_periphery.toml --early build/rdo_periphery/4_cts.odb`` gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed on the
stitched netlist (48,551 timed endpoints).

5 Not Checked
=============

The chains were not shifted in simulation here. The slack figures rest on
placement estimates. The clock slew limit of 150 ps at typical is judged
only by sign-off.
