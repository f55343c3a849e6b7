.. ---------------------------------------------------------------------------
.. three_lane_placement.rst  Synthesis and placement at three lanes
.. ---------------------------------------------------------------------------

======================
Three-lane placement
======================

1 Run
=====

The RTL of commit af04630 (``LANES`` = 3, cavity, moment and damping rebuilt
for one layer every 6 cycles) was taken through ``make synth place`` at 8
threads. Synthesis and the seven placement stages took about 9 minutes.

2 Result
========

The following table compares the run with *First placement*.

==============================  ================  ================
Figure                          First placement   Three lanes
==============================  ================  ================
LANES                           4                 3
Synthesized cells               165,962           116,455
Placed standard cells           175,636           124,072
Flip-flops                      27,126            18,771
Standard-cell area, placed      26,705 um2        18,646 um2
Core                            303.0 x 189.3 um  259.9 x 162.5 um
SLVT share, placed              12.8%             18.1%
Banned instances                0                 0
Worst setup slack, clk, SS      +21.2 ps          -47.9 ps
Total negative slack            0 ps              -933 ps
Worst hold slack                +3.4 ps           +1.7 ps
==============================  ================  ================

The following table gives the placed cells by unit.

==================  =======  ========
Unit                Cells    Flops
==================  =======  ========
each of 3 lanes     20,025   3,524
moment              19,217   1,197
LLR                 7,523    1,575
ingress             6,790    1,802
cavity              6,093    1,173
damping             4,710    525
scheduler           3,511    1,013
array control       2,356    495
reciprocal          1,509    293
ring and crossing   313      122
top, buffers        11,298   0
==================  =======  ========

3 Failing paths
===============

Two path families miss setup at the slow corner. The worst starts at the
read data of ``u_post_var`` (240 ps from the clock with the macro's derate)
and runs through about 700 ps of damping arithmetic into
``u_damping.held_gd_re[20]``::

    u_post_var.g_macro.u_macro/rdata_out[2]   239.8
    ...
    u_damping.held_gd_re[20]/D                933.9   required 886.1   slack -47.9

The second runs from ``u_moment.stage3_weight`` to ``u_moment.stage4_a1``, the
product of a weight and a level with its sum, at -39.5 ps. The fix is a
register on the post-store read data in the damping unit and a split of the
moment's sum stage.

4 Unchecked
===========

Slacks rest on ideal clocks and wires estimated from the placement. The
layout constraints leave ``scan_en`` free for hold repair, so the floorplan's
check reported two input ports without input delay and two unconstrained
endpoints in that file, while the mode constraints that sign-off reads pass
the early run. Clock tree, routing and the whole sign-off run were not made.

The picture below is the placed design (power grid hidden). The Gram banks
sit at mid-height west of centre with their channel between them, the six
two-port macros stand in two columns towards the east, the matched-filter
store is at the north-west corner and the LLR store at the north-east.

.. image:: images/three_lane_placement.png
