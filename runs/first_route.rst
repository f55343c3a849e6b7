.. ---------------------------------------------------------------------------
.. first_route.rst  Clock tree, routing and GDS of the three-lane design
.. ---------------------------------------------------------------------------

=============
First route
=============

1 Run
=====

The RTL of commit af04630 was taken from synthesis to GDS by
``make synth place cts route final gds`` at 8 threads with the stages of
commit e857a85, in 5 minutes of wall time and at most 2.4 GB. The same
commands from commit ed325e4 rebuilt it for the whole sign-off run, with the
same figures.

2 Clock tree
============

The tree builder drives every register from the clock pin at the south-west
corner with LVT buffers of x4 to x24, its skew bounded to 40 ps and clock
wires estimated on M5. The macro clock pins are taken off the net before the
tree and each macro gets its own BUFx16f beside its pins, fed from the tree
level that puts it about 30 ps ahead of the registers' mean, which cuts the
hold buffers at the macro inputs. The designed trunk of the plan was built
and measured, then left out: three BUFx24 reach the tap at the Gram channel
in 114 ps, but the tree below then needs 190 to 208 ps, for 304 to 322 ps in
all against 296 to 310 ps without the trunk.

The following table gives the clk arrivals of the final database, midway
between the early and late derates.

======  =========  ======  =====  =====  =====  ======
Corner  Sinks      Count   Min    Mean   Max    Spread
======  =========  ======  =====  =====  =====  ======
slow    registers  18,677  274.4  285.0  305.8  31.4
slow    macros     16      231.8  258.3  277.5  45.7
slow    all        18,693  231.8  285.0  305.8  74.0
fast    all        18,693  143.4  172.8  184.3  40.9
======  =========  ======  =====  =====  =====  ======

The latest register with the late derate is at 337.8 ps, under the 350 ps
cap, and the spread over all sinks is 74.0 ps against 80.

3 Timing by stage
=================

The following table gives the worst setup slack at SS and the worst hold
slack at SS and FF, in ps.

=================================  ======  =====  =========  =========
Stage                              WNS     TNS    Hold, SS   Hold, FF
=================================  ======  =====  =========  =========
Placement, ideal clock             -49.0   -3357  +3.2
Tree, before repair                -64.0   -9652  -33.8      -26.9
Tree, after repair                 -8.5    -41    +16.7      +5.6
Global route, after repair         -6.3    -16    +23.0      +7.4
Final, extracted                   +0.4    0      +9.7       +1.0
Sign-off                           +4.3           +11.7      +1.7
=================================  ======  =====  =========  =========

The worst setup path at every stage runs from the read data of ``u_post_var``
to ``u_damping.held_gd_re``, 240 ps of macro clock-to-output and about 27
logic levels. Hold is repaired with BUFx2 alone: the final netlist holds
5,671 of them, most on scan-shift paths.

4 Routing
=========

Global route ended with 17 gcell edges one track over the router's derated
capacity, each with free physical tracks, at 25% usage. Detailed route on M1
to M7 ended with no violation. Two faults had to be mended first. The macro
origins lay off the M4 track grid, so 1,577 macro pins had no access, and the
placement script now snaps them. The kit's abstract of fakeregfile_128x64 has
its M4 power stripes 24 nm from the signal pins, inside the end-of-line rule,
which left 132 to 298 violations at the two prior stores, so the flow reads a
run-time copy with the stripes 96 nm in.

5 Result
========

The final netlist has 130,106 standard cells without fill, tap and decap,
17.5% SLVT and no banned instance. The core is 259.9 by 162.5 um. The picture
is ``doc/images/layout.png``.
