.. ---------------------------------------------------------------------------
.. first_placement.rst  First floorplan, scan and placement of the RTL
.. ---------------------------------------------------------------------------

=================
First placement
=================

1 Run
=====

The netlist of *Trial synthesis* was taken through the floorplan, the scan
swap, the macro placement, the power grid, global placement with the chains
stitched by location, detailed placement and timing repair by ``make place``,
then through the early sign-off run, the compliance check and the floorplan
check. The whole, with the checks' own tests, took 6 minutes at 8 threads,
4 of them in the early run.

2 Floorplan
===========

The floorplan script printed the following outline.

.. code-block:: text

   standard cells        165962
   cell area              23875.6 um2
   scan flop increase      1977.1 um2
   macro area              3966.0 um2
   utilization               52.0 %
   core                   302.994 x 189.270 um (701 rows, aspect 1.601)
   die                    307.314 x 193.590 um

27,121 flip-flops were swapped for scan flip-flops. The first stages of the
five synchronizers stay plain. Eight chains of 3,378 or 3,379 flip-flops run
on clk and one of 91 on ring_clk, and scan_en reaches its 27,128 pins through
a tree of 1,591 nets with at most 53 loads each. The floorplan check passed
all 23 items.

3 Cells of new layout steps and SLVT
====================================

Repair was first run with every SLVT cell barred from layout, so that the share
could only fall from that of synthesis, because a repair free to swap flavours
can raise it without bound. On this design the share fell to 2.7%, and
repair added 10,000 more cells than with SLVT allowed. The following table
compares the two on the same netlist of 176,174 cells, from an RTL revision of
the same day.

==============================  =================  ==============
Figure                          No SLVT in layout  SLVT allowed
==============================  =================  ==============
Placed standard cells           195,649            185,889
SLVT share                      2.7%               14.7%
Worst setup slack, clk          +15.1 ps           +22.3 ps
Worst hold slack                +4.2 ps            +3.2 ps
==============================  =================  ==============

SLVT is therefore allowed in layout, and ``make place`` fails through the
compliance check if the share passes 25%.

4 Result
========

The following table gives the placed design.

==============================  ==================
Figure                          Placed
==============================  ==================
Standard cells                  175,636
Standard-cell area              26,705 um2
Utilization with macros         54%
SLVT share                      12.8%
Banned instances                0
Worst setup slack, clk          +21.2 ps
Total negative slack            0 ps
Worst hold slack                +3.4 ps
==============================  ==================

The worst setup paths run inside the reciprocal unit, from
``u_recip.seed_square[2]`` to ``u_recip.part_low[24]``, and inside the LLR
unit, from ``u_llr.square_low_im`` to ``u_llr.distance_im``. The latest path of
*Trial synthesis*, into ``u_moment.k1_re_high``, was closed by repair. The
worst hold paths are scan inputs into the first flip-flops of chains 2 and 5. The early sign-off run passed lock, placement
taps, sdc, constrained and exceptions in both modes.

5 Unchecked
===========

Slacks rest on ideal clocks and wires estimated from the placement. Clock
tree, routing, extraction and the whole sign-off run were not made. The
placement density was only looked at in a picture, which showed no crowded
region.
