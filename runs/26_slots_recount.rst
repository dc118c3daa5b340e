.. ---------------------------------------------------------------------------
.. 26_slots_recount.rst  Logic-cell recount of release 1.2 at 4, 8 and 16
.. ---------------------------------------------------------------------------

==================================================
Run 26: Strobe Slots Recounted
==================================================

1 Setup
=======

Release 1.2's RTL (commit 87398c1, the RTL of c905f89) was synthesized by
the flow's own synthesis at STROBE_SLOTS = 4, 8 and 16, each from its own
clone and build folder::

    make synth STROBE_SLOTS=N THREADS=1

The synthesis and its report are those of every full pass (flow/synth.tcl
and flow/cell_report.py), so logic_cells counts cells without buffers and
ties, as the sign-off command does. Each synthesis took 57 s, 65 s and 83 s.

2 Results
=========

The flat netlists give the next table. The central units are the strobe
manager, frame builder, register file, register port and the
synchronizers, with each flop counted as its scan twin.

=================================  ==========  ==========  ==========
Figure                             4           8           16
=================================  ==========  ==========  ==========
logic cells                        27,250      30,111      35,809
buffers                            1,835       2,231       3,032
ties                               16          16          16
flops                              7,545       7,949       8,745
cell area (um2)                    568,057     608,953     696,816
cell area with scan flops (um2)    677,574     724,334     823,752
central units with scan (um2)      113,486     162,394     258,717
strobe manager logic cells         4,052       6,902       12,644
=================================  ==========  ==========  ==========

The count at 4 equals that of release 1.2's final database (27,250). The
counts lie 3,750, 889 and 4,809 from 31,000, so 8 is nearest by the rule of
specification section 10.1. The first synthesis (run 01) had taken 4, with
34,834, 38,033 and 44,680, before release 1.2 removed the hold multiplexers,
the assertion history registers and the tie cell of each tied pin.

After the value was set to 8 in rtl/rdo_config_pkg.sv (commit a2ee489),
``make synth`` with no value on the command line gave 30,111 logic cells,
the same netlist count as the run with the value passed by hand.

3 Not Checked
=============

Synthesis gives no timing figure, and the counts carry ABC's spread of a
few percent between runs that change other units (run 01).
