.. ---------------------------------------------------------------------------
.. floorplan.rst  Benxi-EPD floorplan, clock and power plan
.. ---------------------------------------------------------------------------

==================================
Benxi-EPD floorplan and clocking
==================================

1 Design
========

The block is one flat level, ``benxi_epd``, and its data flow runs from west
to east. Gram messages and ring words enter on the west edge, the Gram banks
and the inversion array sit in the middle, the two-port stores with the
cavity, moment and damping logic lie east of them, and the LLR unit with its
reorder store sits at the east edge, where the LLR stream leaves. The clock
enters at the southwest corner.

The outline, the band widths and the clock trunk length follow from the cell
area of the trial synthesis. This document gives each of them as a formula
and, where a number helps to judge a margin, its value at the planning outline
of section 3. Every value that the trial synthesis replaces is marked "set
from the trial synthesis". No synthesis or placement has been run for this
document yet.

2 Macros
========

The ten macros are the kit's fakeram and fakeregfile models. Their sizes are
taken from the kit's LEF files and are listed in the following table. Every
signal pin of these macros lies on one edge in M4, which is the west edge in
R0, so a macro can face only west (R0) or east (MY).

============================  ===================  =====  ==============  ==========  ===========
Instances                     Macro                Count  Size (um)       Area (um2)  Data inputs
============================  ===================  =====  ==============  ==========  ===========
u_gram_bank0, u_gram_bank1    fakeram_256x64       2      16.72 x 42.00       702.24   74
u_llr_store                   fakeram_256x64       1      16.72 x 42.00       702.24   74
u_mf_store                    fakeram7_128x64      1      16.72 x 21.60       361.15   73
u_prior_mean, u_prior_prec    fakeregfile_128x64   2       8.36 x 33.60       280.90  144
u_post_mean, u_post_var       fakeregfile_64x64    2       8.36 x 28.00       234.08  142
u_cavity_mean, u_cavity_var   fakeregfile_64x64    2       8.36 x 28.00       234.08  142
============================  ===================  =====  ==============  ==========  ===========

The macros cover 3 x 702.24 + 361.15 + 2 x 280.90 + 4 x 234.08 = 3,966 um2.
Their 1,151 data inputs (address, data, enables and write masks) each need
hold buffers at the fast corner (section 4.6).

3 Outline
=========

The core is a rectangle 1.6 times as wide as it is tall, at 52% starting
utilization. The utilization counts the standard cells at the start of
placement, that is the synthesized cells with every flip-flop at the area of
the scan flip-flop that replaces it, together with the tap cells and the
macros::

    core area    A = (cell area + 3,966 um2) / 0.52
    core height  H = sqrt(A / 1.6)
    core width   W = 1.6 H

At one tap every 25 um of row the tap cells add about 120 um2 at the
planning outline, so they are counted with the cells and not left to
round-off. The following table gives the outline from the trial synthesis
beside the planning outline, which rests on an estimate of 7,400 um2 of cells
made before any synthesis.

==========================  ==============================  ================
Quantity                    Trial synthesis                 Planning outline
==========================  ==============================  ================
Cell area with scan, taps   set from the trial synthesis    7,400 um2
Core area A                 set from the trial synthesis    21,858 um2
Core height H               set from the trial synthesis    116.9 um
Core width W                set from the trial synthesis    187.0 um
Row area (A less macros)    set from the trial synthesis    17,892 um2
==========================  ==============================  ================

The outline is frozen at RTL freeze. The floorplan check in CI holds the
placed design to the aspect ratio and the starting utilization.

4 Bands and macro placement
===========================

4.1 Bands
---------

The core is divided into four bands from west to east. The following table
gives their contents.

==============  ==============================================================
Band            Contents
==============  ==============================================================
West            Gram and ring pins, stream skid buffers, ingress, ring node,
                configuration crossing, u_mf_store (MY, pins facing east)
Middle          array control and factor storage west of the Gram banks,
                u_gram_bank1 (MY) and u_gram_bank0 (R0) at mid-height with
                their pins facing each other across the Gram channel, which
                holds the bank mux and the lane operand registers, two lanes
                north and two south of the banks, the reciprocal unit beside
                the channel
East-middle     two columns of three two-port macros, the west column in MY
                and the east column in R0, with both pin edges facing a
                channel that holds the cavity, moment and damping logic
East            LLR unit, u_llr_store (R0) flush with the northeast corner,
                LLR pins on the east edge below it
==============  ==============================================================

No band may start above 55% cell density. The band boundaries are moved from
the per-unit cell area of the trial synthesis until this holds (section 4.5).

4.2 Spacing rule
----------------

A macro sits flush with the core edge or at least 14 um from it and from every
other macro, because tap insertion leaves shorter row segments without a tap.
A narrower gap is covered by a hard placement blockage. Two macros may abut,
which leaves no rows between them.

4.3 Horizontal positions
------------------------

The core from the east edge to the west side of u_gram_bank1 is set by the
macro sizes, the two channels and the 14 um rule, so it is measured from the
east core edge and does not change with the outline. The two-port columns (section 4.4) rise 89.6 um from the south
edge, so the east column overlaps u_llr_store in height while H is below
131.6 um, and the west column overlaps the Gram banks. Both gaps are therefore
held at 14 um. The following table gives the positions.

==========================  =======================  ===================  ======================
Object                      Width (um)               From the east edge   At the planning outline
==========================  =======================  ===================  ======================
u_llr_store (R0)            16.72                      0.00 to  16.72     170.28 to 187.00
gap                         14.00                     16.72 to  30.72     156.28 to 170.28
east column (R0)             8.36                     30.72 to  39.08     147.92 to 156.28
east-middle channel         25.00                     39.08 to  64.08     122.92 to 147.92
west column (MY)             8.36                     64.08 to  72.44     114.56 to 122.92
gap                         14.00                     72.44 to  86.44     100.56 to 114.56
u_gram_bank0 (R0)           16.72                     86.44 to 103.16      83.84 to 100.56
Gram channel                24.00                    103.16 to 127.16      59.84 to  83.84
u_gram_bank1 (MY)           16.72                    127.16 to 143.88      43.12 to  59.84
array control               W - 165.88                143.88 to W - 22     22.00 to  43.12
west band                   22.00                    W - 22 to W            0.00 to  22.00
==========================  =======================  ===================  ======================

The macros, channels and gaps take 143.88 um, so the core must be wider than
165.88 um plus the width that array control needs at 55% density. At the
planning outline array control gets a strip of 21.1 um over the full height.
Each channel keeps a strip of 5 um along each pin edge for hold buffers
(section 4.6), which leaves 14 um for the bank mux and operand registers in
the Gram channel and 15 um for logic in the east-middle channel.

u_mf_store sits flush with the west and north core edges, with its pins
facing east. It ends 5.28 um short of the array control strip, which holds its
5 um hold-buffer strip, and it does not overlap the Gram banks in height.

4.4 Vertical positions
----------------------

The Gram banks are centred on the core height, so each lane pair gets
(H - 42) / 2 um above or below them, 37.4 um at the planning outline.

Each two-port column holds one fakeregfile_128x64 and two fakeregfile_64x64,
33.6 + 28.0 + 28.0 = 89.6 um in height. Three macros with two gaps of 14 um
would need 117.6 um, more than the planning height, so the three macros of a
column abut. The columns sit flush with the south core edge and hold, from
south to north, the prior, post and cavity stores, with the mean stores in
the west column and the precision and variance stores in the east one. The
cavity stores are thereby the nearest to the LLR unit, which reads them. Rows
above the columns span H - 89.6 um, 27.3 um at the planning outline, which
is within the 14 um rule as long as H is at least 103.6 um.

u_llr_store sits flush with the north and east core edges. The east edge below
it, H - 42 um long, holds the LLR pins.

4.5 Regions and density
-----------------------

The following table gives the row area of each region at the planning outline,
which is what the trial synthesis's per-unit cell area is compared with. A
region passes at a cell density of at most 55%.

===================================  ===========================  ==========  ============================
Region                               Units                        Row area    Cell area
===================================  ===========================  ==========  ============================
West band, less u_mf_store           ingress, ring node,           2,210 um2  set from the trial synthesis
                                     crossing, skid buffer
Array control strip                  array control, factor         2,470 um2  set from the trial synthesis
                                     storage
North and south of the Gram banks    lanes (four planned)          4,301 um2  set from the trial synthesis
Gram channel                         bank mux, operand             1,008 um2  set from the trial synthesis
                                     registers, hold buffers
Gap east of u_gram_bank0             reciprocal, lanes             1,636 um2  set from the trial synthesis
East-middle channel and rows above   cavity, moment, damping       3,378 um2  set from the trial synthesis
East strip and LLR area              LLR unit, LLR skid buffer     2,888 um2  set from the trial synthesis
Total                                                             17,892 um2
===================================  ===========================  ==========  ============================

4.6 Halos and blockages
-----------------------

The macro inputs need hold buffers at the fast corner. The fractional-drive
delay cells are banned, so the hold buffer is BUFx2 (0.0729 um2), two to five
for each input. At five buffers an input, a fakeregfile_64x64 needs 51.8 um2
along its 28 um pin edge, which is a strip 3.7 um deep at 50% density, and the
other macros need less. Each pin edge therefore keeps a strip 5 um deep as a
partial placement blockage in which global placement fills at most 30%. This
leaves 98 um2 of the 140 um2 strip of a fakeregfile_64x64 for hold repair,
next to the pins. The
ends of the Gram channel and of the east-middle channel carry soft blockages,
so that the channels stay open for the wires that enter them.

Macro placement, pins, halos and blockages are written as scripts that find
the macros and ports by query.

4.7 Pins
--------

The following table gives the pins on each edge and the edge length available
to them. Pins on the west and east edges are on M4, and those on the south
edge on M5, both at a 48 nm pitch.

======  =====================================  ====  =========================  ==========
Edge    Ports                                  Pins  Length available           Tracks
======  =====================================  ====  =========================  ==========
West    clk, rst_n, ring_clk, ring_rst_n,      172   H - 21.6, 95.3 um at the   1,985
        ring_in_*, ring_out_*, gram_*                planning outline
East    llr_*                                  83    H - 42, 74.9 um at the     1,560
                                                     planning outline
South   scan_en, scan_in, scan_out             19    W / 2, west half           1,948
North   none                                   0
======  =====================================  ====  =========================  ==========

On the west edge clk is the southernmost pin, followed by the resets, the
ring clock and ring ports, and the Gram ports, which are centred on the
height of the Gram banks.

5 Clock
=======

5.1 Main clock tree
-------------------

``clk`` enters at the southwest corner, while the lanes and most flip-flops
sit around the Gram banks. A trunk of pre-placed LVT buffers on M6 and M7,
with double width and spacing, runs from the clk pin to a tap point in the
Gram channel at mid-height. The tree builder drives every sink below the tap.
The following table gives the budget.

================================  ==========  ======================================
Part                              Budget      Length
================================  ==========  ======================================
Trunk, clk pin to tap             120 ps      x + H/2, with x = W - 115.16 um the
                                              channel centre, 130 um at the
                                              planning outline
Tree, tap to sinks                230 ps      up to (W - x) + H/2 to the east port
                                              registers, 174 um at the planning
                                              outline
Insertion delay                   350 ps
Skew, every flip-flop and macro   80 ps
clock pin
Port registers against the mean   25 ps
arrival
================================  ==========  ======================================

The port registers of the Gram, ring and LLR streams sit at the west and east
edges, which are the sinks farthest from the tap. Sign-off holds registers on
port paths near the mean clock arrival (5% of the period on this kit), so the
port registers form one group that is balanced within 25 ps of the mean after
the tree is built.

The SRAM clock pins are disconnected before the tree is built and hung on the
register tree afterwards, because the tree builder otherwise puts them on a
tree of their own. They may be clocked ahead of the flip-flops by a designed
offset within the 80 ps skew budget, which reduces the hold buffers at their
inputs. The offset is set from the first clock tree run.

Clock gates are coarse, one for each lane and one each for the cavity, moment
and damping units, behind ``epd_clock_gate``. Their test enable is
``scan_en``, so every gate is open in shift mode.

5.2 Ring clock
--------------

``ring_clk`` enters on the west edge and drives only the ring node, the ring
side of the configuration crossing and scan chain 8, all in the west band. Its
tree is small and has no insertion limit of its own, and its port budgets
count from the mean arrival at its registers like those of clk.

6 Power
=======

6.1 Grid
--------

Signals route on M1 to M7, and M8 and M9 carry power only. The following table
gives the grid.

=======  ===============  =================================================
Layer    Direction        Use
=======  ===============  =================================================
M1, M2   along the rows   standard-cell rails
M5       vertical         straps, and the straps over each macro's M4
                          supply pins
M6       horizontal       straps
M7       vertical         straps
M8       horizontal       wide straps
M9       vertical         wide straps under the supply pads, supply pins
=======  ===============  =================================================

The block is fed from the SoC's bumps, assumed to be 16 um pads on a 50 um
pitch for each rail. The M9 straps of each rail run under each column of that
rail's pads, and sign-off's power sources are points on those straps under
each pad. The strap widths and the pitches of M5 to M8 are set from the
measured power. The straps on M5 to M7 share those layers with signal routing,
so their share is checked against global-route overflow in the first placement
run.

6.2 Static IR estimate
----------------------

The limit is 3% of the supply on each rail, which is 21 mV at the typical
0.7 V at which sign-off computes power. The following table gives the power
at the planning outline.

===================================  =================================  =====================
Item                                 Power                              Density over the core
===================================  =================================  =====================
Macros, 3 mW for each 256x64 or      26 mW                              1.2 W/mm2
128x64 and 2 mW for each 64x64
Whole block, estimate                about 44 mW                        about 2 W/mm2
Whole block, measured                set from sign-off's power check
===================================  =================================  =====================

At 0.7 V the estimate draws about 63 mA on each rail. A measurement on this
kit at 1.6 W/mm2, with each rail's bumps 50 um apart, read 2.7% of static drop
with one feed point for each bump and 1.3% with points on the straps under a
16 um pad. Scaled to 2 W/mm2 these become about 3.4%, above the limit, and
1.6%, so the grid is fed at points under each pad. The power is not spread
evenly. The two-port columns and their channel draw 14 mW of macro power
alone in about 42 by 90 um, which is 3.7 W/mm2 and nearly twice the block
average. The M8 and M9 straps over the east-middle band are therefore the
first to be widened if the measured drop comes near the limit.

Every figure in this section that rests on the macro powers or on the fakeram
typical view is an estimate.

7 Values set later
==================

The following values are set from the trial synthesis or from later runs and
replace the planning figures above:

- the cell area with scan flip-flops and taps, and from it the core area,
  height and width (section 3),
- the band boundaries and the per-region cell density (sections 4.3 and 4.5),
- the clock trunk length and the SRAM clock offset (section 5.1),
- the strap widths and pitches, from the measured power (section 6).
