.. ---------------------------------------------------------------------------
.. power_grid.rst  Static drop, its causes and the denser grid
.. ---------------------------------------------------------------------------

============
Power grid
============

1 Failing run
=============

*First sign-off* failed only its static drop check::

    FAIL  ir   0 of 2 items passed
          fail drop/VDD: 7.4106 % (at most 3), 51.9 mV at u_cavity_var.g_macro.u_macro (227.146, 150.576)
          fail drop/VSS: 12.2 % (at most 3), 85.4 mV at u_cavity_var.g_macro.u_macro (227.146, 150.576)
          note: static, with ideal supplies: VDD at the 54 points of power.sources; VSS at the 45 points

The grid then had M8 and M9 straps 1.6 um wide every 25 um for each rail and
M7 straps every 10.8 um, and the feed points were three points on one M9
strap under each pad (18 VDD and 15 VSS pads).

2 Diagnosis
===========

The power check reads 122.7 mW on the workload. The instance table gives the
following split, in mW. The macro figure holds the macros' own Liberty power
(47.0) and the 3 or 2 mW that the limits add to each macro (26.0).

==================  =======  =====
Group               Power    Share
==================  =======  =====
Macros              73.0     60%
Registers           24.1     20%
Logic               14.5     12%
Clock tree          11.0     9%
==================  =======  =====

Registers and clock together draw 35 mW, so finer clock gating could remove
only a part of that, while the macros draw six tenths of the current into
small areas (u_cavity_var alone 7.8 mW, 11 mA). The grid was therefore the
lever, and no RTL change was made for power.

The drop along the least-resistance path from the feed points to the worst
pin was summed layer by layer from the check's ``ir/NET.current.csv``, with
each strap's width from the grid script and the vias left out. The following
table gives the drop reached at each layer, in mV.

=====  ====  ====  ====  ====  ====  ==========
Rail   M9    M8    M7    M6    M5    Worst pin
=====  ====  ====  ====  ====  ====  ==========
VDD    29.5  31.5  32.8  37.0  40.6  51.9
VSS    65.0  65.6  72.4  75.9  77.6  85.4
=====  ====  ====  ====  ====  ====  ==========

Over half of the VDD drop and three quarters of the VSS drop built up in the
M8 and M9 mesh between the pads. The worst pin is the macro itself, 5.6 mV
below the cells beside it. The macro (x 223.8 to 232.1 um, y 137.2 to
165.2 um) had one VDD strap of each of M7, M8 and M9 over it, and for VSS one
M7 and one M8 strap and no M9 strap, so its VSS current ran along M8 to the
straps 13 um away. That is why VSS dropped 1.6 times as much as VDD.

3 Grid
======

Commit ef70439 changes the grid as follows. Signals route on M2 to M7, so M8
and M9 carry power alone and can be dense.

=====================  ========================  ===========================
Layer                  First sign-off            Power grid
=====================  ========================  ===========================
M9 (vertical)          1.6 um every 25 um        1.8 um every 6 um
M8 (horizontal)        1.6 um every 25 um        1.8 um every 6 um
M7, core               0.544 um every 10.8 um    0.544 um every 5.4 um
M5, M6, M7 over        M5 every 2.7 um, core M6  M5 every 1.35 um, M6 and M7
macros                 and M7                    every 2.7 um, vias to M8
=====================  ========================  ===========================

Over u_cavity_var there are now 6 M5, 10 M6, 3 M7 and 5 M8 straps of each
rail, 2 VDD and 1 VSS M9 strap. M8 and M9 stay at 1.8 um, under the 2 um
width limit and below the width at which two cuts become mandatory.

The flow reaches routing in about five minutes, so the grid was judged on the
routed database rather than the placed one, with its routing-track cost.

=============================  ==============  ==========
Figure                         Old grid        New grid
=============================  ==============  ==========
M7 global-route capacity       712,300         596,982
M7 usage                       18.3%           18.2%
M6 global-route overflow       4               32
Router violations              0               0
Global-route setup WNS (ps)    +17.0           +11.5
Final setup WNS, SS (ps)       +20.4           +16.5
Final hold WNS, FF (ps)        +2.2            +6.2
=============================  ==============  ==========

Both columns are the flow's own figures on the RTL of commit 024f0e1 (run
Timing margin for the old grid), so only the grid differs.

4 Bump alignment
================

Sixteen slices abut on the SoC, so each slice sees the bump array at another
offset. The bump model has 16 um pads on a 50 um pitch for each rail, the
VSS array half a pitch from the VDD array in both directions. A pad feeds the
block if its centre lies on the die, through every M9 strap of its rail under
it, with a feed point every 2 um along the strap. On this die a rail gets 5
or 6 pad columns and 3 or 4 pad rows, 15 to 24 pads.

``scripts/power_sources.py`` sweeps the offset of the VDD array in 1 um
steps over the 50 um pitch, and takes for each rail the offset with the
fewest pads and, among those, the largest distance from a macro centre to
its nearest pad. The sign-off configuration holds those feed points (VDD at
offset 49, 18 um and VSS at offset 24, 43 um, each with 15 pads). The other
offsets were run with ``make ir-alignments``, which runs the power and drop
checks on a copy of the configuration with other feed points.

==============  =========  ===========  =========  ===========
VDD offset um   VDD pads   VDD drop     VSS pads   VSS drop
==============  =========  ===========  =========  ===========
49, 18          15         2.06% (14.4  15         1.77% (12.4
and 24, 43                 mV)                     mV)
14, 4           24         1.16%        15         1.53%
0, 0            24         1.23%        15         1.82%
25, 25          15         1.94%        24         1.23%
==============  =========  ===========  =========  ===========

The first row is the sign-off configuration, with each rail at its own worst
offset. The VSS drop at offset 0, 0 (1.82%) is higher than at the offset that
the distance rule chose (1.77%), so the rule finds the worst alignment only
to within a few tenths of a percent. Every alignment run stays under 3%. The
workload power was 123.4 mW in these runs.

The following pictures give the worst drop in each 1.08 um bin before and
after, drawn by ``scripts/drop_map.py`` from the checks' voltage tables (red
at 85 mV for the first, at 21 mV, the limit, for the others).

.. image:: images/first_sign_off_vss_drop.png

.. image:: images/power_grid_vdd_drop.png

.. image:: images/power_grid_vss_drop.png

5 Open
======

The macro power in these runs is the macros' own Liberty power with the
limits' 3 or 2 mW added to it (73 mW), while the requirements assume 3 or
2 mW a macro (26 mW). The drop therefore holds at a higher macro current
than the requirement states. Current density is not judged by the check, and
no electromigration limit was applied.
