.. ---------------------------------------------------------------------------
.. hold_buffers.rst  Hold buffers on the shift paths and the leaf order
.. ---------------------------------------------------------------------------

==============
Hold buffers
==============

1 Runs
======

The RTL of commit 024f0e1 was synthesized once and taken from the floorplan
through ``make grt`` and then ``make final`` at 4 threads twice. The first run
kept the chain order of the placement stitch (``SCAN_ORDER=location``, the
order of commit 024f0e1), and the second stitched the chains again after the
clock tree (``SCAN_ORDER=leaf``, commit 4aca1e6). The flow took about
3 minutes from synthesis to the global-route repair, and 5.5 minutes from the
floorplan to the final database.
``make hold-buffers`` listed the hold buffers of the placed, tree and
global-route databases of each run. A buffer is counted as a hold buffer by the
name that the repair gives it (``hold`` and a number), whatever its size.

2 Cause
=======

In the location-order run the global-route database holds 5,257 hold buffers,
and 3,864 of them drive a scan input, 2,360 added by the repair after the
tree and 1,504 by the repair on the global routes. Every one of them sits on a
shift path whose launch and capture flip-flops hang on different leaf nets of
the clock tree::

    Shift hops by clock net of launch and capture flop
      hops          count  hold buffers
      from scan_in      9            31
      same leaf     10984             0
      other leaf     7925          3833

The placement stitch orders each chain by location in two columns of about
16 um, so neighbours in a chain lie close together but 42% of them are on
different leaf nets. The register arrivals at the fast corner spread over
37.5 ps, while a shift path is one clock-to-output and a short wire, and the
repair put 3,833 buffers on the 7,925 paths across leaves. Every clk chain has
them, from 184 on chain 0 to 678 on chain 5.

3 Fix
=====

Once the tree stands, ``flow/scripts/scan_order.tcl`` stitches each chain
again from the post-tree script. It keeps the flip-flops of the chain and its
first and last flip-flop, so that every chain stays on its clock, the scan
ports keep their nets and no chain gets a new last flip-flop. The flip-flops
between are grouped by the leaf net on their clock pin, the groups follow the
serpentine of the placement stitch by their centres, and each group runs north
or south in turn. Buffers of the old shift paths that drive nothing afterwards
are removed. The hold repair after the tree then sees the new shift paths. The
stitch cannot follow the leaves at placement because the tree does not exist
then. The post-tree log of the leaf-order run gives::

    chain  flops  leaf crossings     wire (um)          buffers removed
        0   2353      977 -> 107         6726 -> 6411     0
        5   2354      950 -> 78          6412 -> 7777     5
        7   2354     1266 -> 87         18001 -> 8003     99
        8     91       33 -> 12           394 -> 273      0
    shift path buffers removed: 134

Over the nine chains the crossings fall from 7,925 to 684 and the shift wire,
measured between flip-flop centres, from 70,810 um to 60,456 um.

4 Result
========

The following table compares the two runs. Slacks are the flow's own reports
at the stage named, in ps.

==============================================  ================  ================
Figure                                          Location order    Leaf order
==============================================  ================  ================
Hold buffers added by the repair after the      2,905             722
tree
Hold buffers added by the global-route repair   1,991             942
Hold buffers, global-route database             5,257             2,016
of them at scan inputs                          3,864             325
of them at flip-flop D pins                     323               509
of them at macro inputs                         235               336
of them at other logic or mixed loads           835               846
BUFx2 in the final netlist, all names           5,768             2,559
Standard cells, final (no fill, tap, decap)     130,069           127,133
Standard-cell area, final                       19,304.1 um2      19,107.1 um2
Setup slack at SS, global route                 +17.0             +10.9
Hold slack at FF, global route                  +7.4              +9.8
Setup slack at SS, final                        +20.4             +17.5
Hold slack at FF, final                         +2.2              +6.3
Global-route overflow                           4 edges           9 edges
Router violations                               0                 0
==============================================  ================  ================

The leaf order cuts the hold buffers of the global-route database by 62% and
those at scan inputs by 92%. Both runs pass ``make scan-sim`` on the placed
and final netlists, with the swapped-input bad case failing, and the
floorplan check passes on the placement, which the new order leaves as it is
(2,353 or 2,354 flip-flops on each clk chain and 91 on ring_clk).
The last flip-flop of every chain is an ordinary register. The synchronizers'
first stages are not scan flip-flops, so they are on no chain.

5 Unchecked
===========

The hold buffers at flip-flop D pins and macro inputs rose from 558 to 845,
all in the global-route repair. The leaf-order database entered that repair
at -8.9 ps setup (SS) and -14.7 ps hold (FF), against +17.7 ps and -9.1 ps in
the location order, but the cause of the difference was not found. Neither
database was judged by the sign-off command, so the slacks are those of the
flow's reports, and the final figures rest on the macros' abstract timing. The
scan shift simulation runs with timing off and does not check hold. The
equivalence proof was not run again, because the placed netlist that it
proves is the same in both runs.
