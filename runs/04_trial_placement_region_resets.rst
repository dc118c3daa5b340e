.. ---------------------------------------------------------------------------
.. 04_trial_placement_region_resets.rst  Trial placement with a reset per region
.. ---------------------------------------------------------------------------

=================================================
Run 04: Trial Placement with Region Resets
=================================================

1 Setup
=======

The top level changed after run 03. Each region now releases its own reset
through a reset synchronizer of its own (g_region[r].u_rst_sync), so no
reset net spans the die. The same make targets and settings as in run 03 were
run on that RTL (``make place flow-check flow-image``, STROBE_SLOTS = 8 from
the flow, DIE_HEIGHT = 650.16 um). The flow scripts were unchanged.

2 Results
=========

Runs 03 and 04 compare as follows.

=====================================  ==============  ==============
Figure                                 Run 03          Run 04
=====================================  ==============  ==============
logic_cells (synthesis)                38,033          37,969
flops                                  8,662           8,685
worst setup slack (ns)                 -1.259          -0.175
total negative slack (ns)              -255.569        -0.350
worst hold slack, slow and fast (ns)   -0.411          -0.422
reset release (ns)                     -1.259          +3.017
SRAM DOUT to read-data register (ns)   +0.211          +0.410
region grant loop (ns)                 +1.996          +2.295
frame builder internal paths (ns)      +2.066          +0.894
utilization (cells and macros)         47.44%          47.50%
global placement overflow              0.0996          0.0985
largest legalization move              217.1 um        469.4 um
central fence density                  58.2%           58.3%
static drop VDD, VSS (estimate)        0.37%, 1.46%    0.47%, 1.35%
=====================================  ==============  ==============

The region resets removed the long reset release path. The worst path is
now the choice of the next word, which closes through both central units in
one cycle::

    Startpoint: u_strobe_manager.head_select[0]$_DFFE_PN1P_
    Endpoint: u_strobe_manager.word_count[386]$_DFFE_PN0P_
     ... u_strobe_manager.slot_has_word ... (sg13g2_a22oi_1)    1.795
     ... u_frame_builder.word_taken ... (sg13g2_nor2_1)          3.656
     ... u_strobe_manager.write_slot[8] ... (sg13g2_nand2_1)     5.672
                                     -0.175   slack (VIOLATED)

The slot select in the strobe manager picks the word counts of the strobe
being sent, the frame builder decides from them which word it takes, and the
strobe manager decrements the count in the same cycle. The path has about 20
gate levels and three repair buffers, and it stays inside the central
column. Six endpoints miss, all of them word-count bits, by 0.01 to
0.17 ns.

3 Checks
========

``make flow-check`` passed in both modes, with check_floorplan.py reporting
utilization only and every planted fault of the three bad cases caught.
``signoff run signoff/rdo_periphery.toml --early
build/rdo_periphery/3_place.odb --out build/signoff-early-flow`` gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed.

4 Picture
=========

The placement looks as in run 03, with regions 0 to 2 and the central
column on the left and regions 3 to 7 on the right.

.. image:: img/04_place_left.png

.. image:: img/04_place_right.png

5 Not Checked
=============

No clock tree, hold repair or routing was run. The 469 um legalization move
was not traced to its cell. The SRAM A_DIN hold misses of run 03 remain.
