.. ---------------------------------------------------------------------------
.. spare_cells.rst  Release 2.0, spare cells and the Q5.2 RTL
.. ---------------------------------------------------------------------------

=============
Spare cells
=============

1 Change
========

Releases 1.1 and 1.2 hold no spare cells, so every fix after them changes the
base layers, as release 1.2's ECO did. Release 2.0 is the next base layout. Its
RTL holds release 1.2's Q5.2 LLR format, and it carries spare modules, so that
a small fix can later be made in metal and vias alone. The outline, the macro
places and orientations, the pins, the power grid, the clock structure, the
constraints, the modes and the locked limits are those of release 1.1. The
spares serve a fix of about 40 gates and 4 flops in one unit, on a path with
slack, and a change the size of release 1.2 stays an all-layer ECO
(*Benxi-EPD floorplan and clocking*, section 7).

The following runs are recorded here. Every layout run used 8 threads.

==================  ==========================================================  ===========
Run                 Build                                                       Commit
==================  ==========================================================  ===========
No spares           the Q5.2 RTL with release 1.1's flow, to the final report   c937e77
Spare cells         the spare insertion, to GDS and a whole sign-off run        fe341e6
Damping region      the damping unit held in the store channel, to global       fe341e6 and
                    route                                                       a hook
Congestion route    global routing weighted by congestion alone, to the final   fe341e6 and
                    report and the slack check                                  a setting
Spare cells, 2      the recorded whole sign-off run on a clean build            305b0bb
Release 2.0         ``make signoff`` and ``make handoff`` on a clean clone      9cbb312
==================  ==========================================================  ===========

2 Spare design
==============

A module holds two each of NAND2x1, NOR2x1, AND2x2, OR2x2, INVx2 and BUFx2,
one each of XOR2x1, XNOR2x1, INVx4, BUFx4, AOI22x1, OAI22x1, AO22x1 and
OA22x2, two SDFHx1, one TIEHIx1 and three TIELOx1: 26 cells of 2.97 um2 in
four rows, 3.13 by 1.08 um. The inputs of NOR2, OR2, OAI22 and OA22 are tied
high and every other input low, the value that turns off each cell's series
stack. A tie cell drives at most 16 inputs. The spare flops have clock, D, SI
and SE tied low and their output open.

``flow/scripts/spare_cells.tcl`` runs at the end of global placement, after
the chains are stitched. It counts the function's cells in 15 um tiles, places
a module in every tile where the LLR, scheduler, ingress, cavity, moment and
damping units hold half the cells (the dense pool), and one at the centre of
every 30 um tile with fewer than two dense quarters (the base pool). Every
second dense module, in a checkerboard, takes SLVT logic cells. Each module
goes to the free sites nearest its grid point, off every macro, fixed cell
and placement blockage, and is fixed there. A module is then added wherever a
cell lies farther than 34 um from every module, which was never needed. Logic
spares, tie cells and tie nets are dont_touch, and the spare flops are free
but skipped by every flop search of the flow.

The following lines come from the placement log and the floorplan check of
run Release 2.0::

    Spare module: 26 cells, 16 high and 34 low loads, 3.132 x 1.080 um
    Spare modules: 117 (31 base, 86 dense), 3042 cells
    PASS  spare reach     125810 function cells within 40 um of all 17 spare types, worst 30.6 um
    PASS  spares kept     3042 spare cells at their placed master, place and orientation

The moment unit alone covers 30 dense tiles, so the count is 117 modules and
348.0 um2, above the plan's estimate of 80 to 100 modules and 250 to 300 um2.
The spares take 1.80% of the standard-cell area and raise the utilization of
the core less the macros by 0.91 points.

3 Placement, routing and timing
===============================

The following table compares the two builds of the same RTL, without and
with the spares. The flow's figures are those of its final report at SS and
FF.

===================================  ==============  ==============
Figure                               No spares       Spare cells
===================================  ==============  ==============
Function cells, final                126,213         125,810
Function cell area, final            19,031 um2      18,995 um2
Spare cells and area                 none            3,042, 348 um2
Placed setup, flow                   +22.9 ps        +24.9 ps
Global-route overflow, first route   11 edges        12 edges
Global-route wire length             1,111,149 um    1,113,548 um
Routed wire length                   846,641 um      847,397 um
Router violations                    0               0
Final setup at SS, flow              +23.2 ps        +19.2 ps
Final hold at FF, flow               +8.8 ps         +8.0 ps
===================================  ==============  ==============

The fixed modules leave the placement almost as it was: the function ended
with 403 fewer cells, the wire length rose by 0.1%, and the router finished
clean. The flow's final setup fell by 4 ps, within the spread that a new
placement gives, and the sign-off slack of the build with spares is +26.2 ps
at SS and +8.6 ps at FF (run Spare cells).

4 Global-route overflow
=======================

The closure layouts reached detailed routing with 48 overflowing gcell edges,
and release 2.0's first route had 12, all on M6. The congestion report puts
every one over the west store column, at (189 to 194, 81 to 86) um over
``u_prior_mean``, and a few at the south-west corner of ``u_gram_bank1``::

    [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (192.7, 83.2) (194.9, 85.5) um: 102% of what detailed routing can fill

The macros block M1 to M4, so over a macro M6 is the only horizontal signal
layer, and the macro grid's M6 straps every 2.7 um take about a third of its
tracks. Both prior stores face their pins east, into the store channel, with
their read data 0 to 9 um and their write data 9.6 to 18.7 um above the
column's foot. The write-data multiplexers, which synthesis names in the
stores' wrappers (``u_prior_prec._192_`` and the like), and the cavity unit's
readers lie west of the column. So 108 data nets and 11 address and enable
nets of the two stores cross the column on M6 in its lowest 19 um, against
roughly 160 tracks there, and the nets of the damping, cavity and LLR units
that straddle the column add to them. Three changes were tried.

====================================  =====================  ==============================
Attempt                               Overflow               Other figures
====================================  =====================  ==============================
1 Damping unit held in the store      184 edges              tightest 105%, wire length
channel by an inclusive region                               +2.6%
2 Global routing by congestion        2 edges, 1 after       sign-off setup +22.0 ps
alone (``-critical_nets_percentage``  repair                 against +26.2, hold +8.7 ps
0), so that critical nets can detour
3 As 2, with a full negotiated        4 edges                tightest 96%
route after repair in place of the
incremental one
====================================  =====================  ==============================

The damping unit's inputs come from the moment and cavity units west of the
column, so holding it in the channel moved more nets across the column than
it took off. Routing by congestion alone let the crossing nets spread over
the column's height, but left one or two edges over, and cost 4.2 ps of the
setup slack that release 2.0 keeps for metal-only fixes. A full route after
repair did not clear them either. Lowering M6's and M7's capacity adjustment
from 0.25 to 0.15 gave no overflow, but the router's own estimate of what
detailed routing can fill rose to 106% over the column, so it only moves the
count's threshold and was not taken. Release 2.0 keeps the stock
timing-driven global route, with 12 edges over, every one with free tracks,
and detailed routing ends with no violation. The cause lies in the floorplan
(stores whose pins face away from the logic that uses them) and the macro
grid, which release 2.0 keeps.

5 Static drop of the flow's final report
========================================

The stock final report computed its own static drop, 27.87% on VDD and 26.06%
on VSS in releases 1.1 and 1.2. It fed the grid at every M9 strap, took 0.697 W
at SS from default activity, and had no bump model. Sign-off feeds each rail
at the M9 points under the assumed bump pads and takes the workload's
activity at TT, which gives 122.5 mW and 2.26% VDD. The two figures do not
measure the same thing, so the stock analysis is turned off
(``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty), and the tool notes
say where the drop is judged.

6 LLR beat registers
====================

Release 1.2's flow reported +15.6 ps on the 48 inputs of the LLR unit's beat
registers, which its ECO had rewired, while sign-off's worst path was
+27.0 ps. In release 2.0 they are synthesized and placed with the rest of the
unit. The final report now gives their worst setup slack at each corner
(``6_final_llr_beat.rpt``), and sign-off's figure for the same endpoints is
read from its timing report of func at SS.

==========================================  ==============  ==============
Figure                                      Flow            Sign-off
==========================================  ==============  ==============
Worst setup slack of the beat inputs, SS    +73.9 ps        +81.8 ps
Worst setup slack of the block, SS          +19.2 ps        +26.2 ps
==========================================  ==============  ==============

7 Before and after
==================

The following table compares release 2.0 with release 1.2. Release 1.2's
figures are those of run *LLR Q5.2 ECO*, and release 2.0's those of run
Release 2.0.

===================================  ==================  ==================
Figure                               Release 1.2         Release 2.0
===================================  ==================  ==================
Function cells, final                127,426             125,810
Spare cells                          none                3,042 in 117
                                                         modules
Standard-cell area                   19,136 um2          19,343 um2, of
                                                         them 348 spare
Utilization, core less macros        50.0%               50.5%
SLVT share, all cells                15.97%              18.28%
Power on the workload                123.1 mW            122.5 mW
Routed wire length                   839,299 um          847,440 um
Global-route overflow                48 (release 1.1),   12
                                     0 (ECO)
Setup at SS, func                    +27.0 ps            +26.2 ps
Hold at FF, func and shift           +10.2 ps            +8.6 ps
Static drop at sign-off offsets      2.26% VDD,          2.26% VDD,
                                     2.08% VSS           2.08% VSS
Static drop at the four other        at most 2.15% VDD,  at most 2.15% VDD,
offsets of ``make ir-alignments``    1.85% VSS           1.89% VSS
clk insertion, own clock check       328.5 ps            338.5 ps
clk spread at SS, own clock check    55.3 ps             71.1 ps
Port registers against the mean      17.6 ps             7.1 ps
===================================  ==================  ==================

The clock tree was built anew on release 2.0's netlist. Its latest register
arrival is 10 ps later, and the spread over all sinks rose, most of it
between the macros, which are clocked 30 ps ahead by design, and the latest
registers.

8 Release runs
==============

The first release run, on a clean clone of commit 305b0bb with
``SIGNOFF_FLAGS="--release --record"``, built the layout and passed every own
check, and sign-off then refused the pair of flags::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run was stopped. ``signoff run signoff/benxi_epd.toml -j 8 --record`` on
that clone's build then gave SIGNOFF PASS (29 checks, the record written), and
its figures were committed as commit 9cbb312, the release commit. The release
run on a clean clone of commit 9cbb312 rebuilt the same final DEF, byte for
byte. ``.ci/run`` passed on a clean clone of commit 305b0bb in 12 min 29 s, on
7 pinned cores beside the recorded run.

9 Not checked
=============

- Only the stock global route was judged at its first route and after
  repair. Overflow at other thread counts was seen to differ by a few edges
  (9 at 4 threads in a separate session).
- No metal-only fix was made on release 2.0, so no spare was used, and the
  claim that the spares serve a fix of 40 gates rests on the mix and the
  reach, not on a trial.
- The count of 117 modules was not trimmed to the plan's 80 to 100.
