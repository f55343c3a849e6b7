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
and the inversion array sit west of the middle, the two-port stores with the
cavity, moment and damping logic lie east of them, and the LLR unit with its
reorder store sits at the east edge, where the LLR stream leaves. The clock
enters at the south-west corner.

The core is 259.902 by 162.540 um inside a die of 264.222 by 166.860 um
(44,088 um2). The outline was computed from the synthesized cell area and
frozen at RTL freeze, and the macro places follow from the outline and the
macro sizes by the rules of section 4. Release 2.0 keeps release 1.1's
outline, macros, pins, grid and clock structure, places the function anew
with the spare cells of section 7, and holds release 1.2's LLR format in the
RTL. The tables that give macro places, densities and spares are generated
by ``make tables`` from release 2.0's final DEF (run Release 2.0). Every other
figure is that of run Release 1.1 (commit 597be55), unless another run is
named.

Release 3.0 keeps the outline, the pins, the grid pitch and the clock entry,
gates the clock of most register groups (section 5.1), and changes the
layout as follows: ``u_prior_mean`` in R0 with its pins west (section 4.1),
a 1.8 um gap between the stacked stores of a column (section 4.2), a
placement density of 0.55 (section 4.5), an M6 global-route adjustment of
0.20 (section 4.8) and six clock taps for the spare flops (section 7.5). Its
figures come from the sign-off runs of the working build of commit 33accaf
(run *Power recovery*), and the generated tables are not yet made again from
its final DEF.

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
Their 1,151 data inputs (address, data, enables and write masks) need hold
buffers at the fast corner (section 4.6). The layout reads the kit's abstract of
every macro. The M4 supply stripes of fakeregfile_128x64 end 24 nm from its
signal pins, so a V4 routing blockage over each such gap, placed before global
routing, makes the router enter those pins along M4 (*Kit's macro abstract*).

3 Outline
=========

The core is a rectangle 1.6 times as wide as it is tall, at 52% starting
utilization. The utilization counts the synthesized cells, with every
flip-flop at the area of the scan flip-flop that replaces it, together with
the macros. The core height is a whole number of 0.270 um rows and the width
a whole number of 0.054 um sites::

    core area    A = (cell area + scan increase + 3,966 um2) / 0.52
    core height  H = 0.270 round(sqrt(A / 1.6) / 0.270)
    core width   W = 0.054 round(A / H / 0.054)

The following table gives the outline from the frozen RTL's synthesized
netlist (commit af04630).

==========================  ================  ===============================
Quantity                    Value             Derivation
==========================  ================  ===============================
Synthesized cell area       16,633.7 um2      116,445 cells
Scan flip-flop increase     1,368.0 um2       flip-flops at scan area
Macros                      3,966.0 um2       section 2
Core area A                 42,245 um2        21,967.7 um2 / 0.52
Core height H               162.540 um        602 rows, sqrt(A / 1.6) = 162.49
Core width W                259.902 um        4,813 sites, aspect 1.599
Die                         264.222 x         2.160 um (8 rows) of margin on
                            166.860 um        every side
Die area                    44,088 um2        limit 44,090 um2
==========================  ================  ===============================

The outline is frozen at RTL freeze, and the sign-off limits hold the die area
to it. The flow sets the frozen core (``OUTLINE_CORE``) in place of the
computed one, because the reworked damping and moment units of commit 024f0e1
would have grown the computed die to 44,366 um2. The floorplan check in CI
holds the placed design to the aspect ratio and the starting utilization. At
the end of routing the standard cells cover 19,343 um2, 348 um2 of them
spare cells, 50.5% of the core area less the macros (run Release 2.0; 50.0%
in run Release 1.1).

The die is the slot that the SoC reserves for the slice and does not shrink
with the netlist. Release 3.0's fine clock gates take about 14,000 hold
multiplexers out of the netlist, so its starting utilization at the frozen
core is 48.9% (cells 16,713 um2 and macros 3,966 um2), against 52.2% in
release 2.1. With the core frozen (``OUTLINE_CORE``) the floorplan check
reports the utilization and judges it only from above, and it fails on a
core other than the frozen one (bad case ``tests/cases/outline_moved.mk``).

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
                flush with the north-west corner, array control
Middle          u_gram_bank1 (MY) and u_gram_bank0 (R0) at mid-height with
                their pins facing each other across the Gram channel, which
                holds the bank mux and the lane operand registers, the lanes
                north and south of the banks, and the reciprocal unit east of
                u_gram_bank0
East-middle     two columns of three two-port macros flush with the north
                edge, the west column in MY and the east column in R0, with
                both pin edges facing a channel that holds the cavity, moment
                and damping logic, which also spreads into the rows south of
                the columns. From release 3.0 the west column's
                ``u_prior_mean`` is in R0, with its pins west
East            LLR unit, u_llr_store (R0) flush with the north-east corner,
                LLR pins on the east edge below it
==============  ==============================================================

The bands are not fenced. Global placement spreads the cells at a target
density of 60% between the macros (55% from release 3.0, section 4.5).

In release 3.0 ``u_prior_mean`` faces west (R0), towards the write-data
multiplexers and the cavity unit's readers that lie west of the column, so
that its data nets no longer cross the column on M6. The floorplan check
holds its orientation and reports it as turned to its logic.

4.2 Spacing rule
----------------

A macro sits flush with the core edge or at least 14 um from it and from every
other macro, because tap insertion leaves shorter row segments without a tap.
Macros of one column are stacked with at least 72 nm between their
obstructions, which wide M4 needs, and each macro origin is moved down onto
the M4 track grid, because the macros' M4 pins lie on the track pitch from
the origin. Rows are cut back 1 um around every macro.

From release 3.0 the stores of a column stack with a gap of 1.8 um
(``STORE_STACK_GAP``), which the track grid widens to 1.81 and 1.82 um. The
gap is too narrow for a row, so it holds no cell, and it gives the nets that
cross a column M2 and M4 tracks between its macros. The floorplan check
allows stacked macros a gap under 2.27 um, two row halos and a row, which
holds no row, and fails on a gap of 3.0 um (bad case
``tests/cases/macros_stacked_wide.def``).

4.3 Macro places
----------------

The following table gives the macro places of the final DEF, in core
coordinates.

.. include:: tables/macro_places.rst

The positions east of the Gram banks are set from the east edge by the macro
sizes, the store channel and the 14 um rule, and do not change with the
outline. The following table derives them, with W = 259.902 um.

==========================  ==========  ======================================  =======================
Object                      Width (um)  Derivation                              Built x (um)
==========================  ==========  ======================================  =======================
u_llr_store (R0)            16.720      flush with the east edge, W - 16.720    243.182 to 259.902
gap                         14.016      14 um rule                              229.166 to 243.182
east column (R0)            8.360       243.182 - 14 - 8.360, to the site       220.806 to 229.166
store channel               25.012      25 um                                   195.794 to 220.806
west column (MY)            8.360       220.806 - 25 - 8.360, to the site       187.434 to 195.794
reciprocal and lanes        58.664      what remains                            128.770 to 187.434
u_gram_bank0 (R0)           16.720      channel centre 0.385 W + 12, to the     112.050 to 128.770
                                        site
Gram channel                23.996      24 um                                   88.054 to 112.050
u_gram_bank1 (MY)           16.720      112.050 - 24 - 16.720, to the site      71.334 to 88.054
west band                   71.334      what remains                            0.000 to 71.334
==========================  ==========  ======================================  =======================

The Gram channel is centred at 0.385 W, 100.06 um from the west core edge,
which leaves the west band 71.3 um for the ingress, the ring node and array
control, and 58.7 um between u_gram_bank0 and the store columns. u_gram_bank0
could move east by up to 58.664 - 14 = 44.7 um before it reaches the 14 um
rule. u_mf_store sits flush with the west and north core edges, with its pins
facing east into the west band.

4.4 Vertical positions
----------------------

The Gram banks are centred on the core height, (H - 42) / 2 = 60.270 um, which
the row and track grids move to 60.192 um. Each lane half therefore gets
60.2 um south of the banks and 60.3 um north of them.

Each two-port column holds one fakeregfile_128x64 and two fakeregfile_64x64,
33.6 + 28.0 + 28.0 = 89.6 um in height. Three macros with two gaps of 14 um
would need 117.6 um, so the three macros of a column are stacked with the
72 nm gaps of section 4.2, which the track grid widens to 80 and 96 nm. The
columns are flush with the north edge, 162.496 um after the move onto the
track grid, and hold from north to south the cavity, post and prior stores,
with the mean stores in the west column and the precision and variance stores
in the east one. The cavity stores are thereby the nearest to the LLR store,
whose unit reads them. The columns end at 72.720 um, which leaves 72.7 um of
full-width rows south of them. With release 3.0's 1.8 um gaps they end at
69.264 um.

u_llr_store sits flush with the north and east core edges, from 120.528 um
up, and the east edge below it holds the LLR pins. u_mf_store takes the top
21.6 um of the west side of the core, and the west edge below it holds the
clock, reset, ring and Gram pins.

4.5 Density
-----------

The following table gives the standard-cell density of the routed design in
the vertical strips between the macro edges, counted over the core area less
the macros.

.. include:: tables/macro_strips.rst

Every strip stays at or below 56% at the end of routing, with the hold and
clock buffers and the spare cells placed. The densest are the strips of the
Gram banks, where the hold buffers of the macro inputs gather. The strips of
u_gram_bank0 and of the east column hold no spare module, since their grid
points fall in the macros or in the strips beside them, and the modules
beside them reach their cells within 40 um. The starting density of each strip was not measured.

Release 3.0 places at a target density of 0.55. At 0.60 the gated netlist
packed lane 2 against ``u_gram_bank0``, and global route on the gated RTL
gave 165 overflowing edges on M2 and M4 there. At 0.55 it gave 13 to 16, all
on M6 over the west store column. The table above is release 2.0's and was
not made again.

4.6 Halos and blockages
-----------------------

The macro inputs need hold buffers at the fast corner. The fractional-drive
delay cells are banned, so the hold buffer is BUFx2 (0.0729 um2). Each pin
edge keeps a soft blockage 3 um deep, which global placement leaves free for
the hold buffers that repair adds next to the pins later. The Gram channel
has a soft blockage 4 um deep at its north and south mouths, and the store
channel one at its south mouth, so that the channels stay open for the wires
that enter them. The final netlist of run First route holds 5,671 BUFx2, most
of them on scan shift paths.

Macro placement, pins, halos and blockages are written as scripts that find
the macros and ports by query.

4.7 Pins
--------

The following table gives the pins on each edge and the edge length that they
use, in die coordinates from the south-west corner. Pins on the west and east
edges are on M4, and those on the south edge on M5. The stream and ring pins
are on a 0.48 um pitch. The position of every pin is given in the
*Benxi-EPD integration notes*, section 1.1.

======  =====================================  ====  =========================  ==================
Edge    Ports                                  Pins  Used                       Free edge
======  =====================================  ====  =========================  ==================
West    clk, rst_n, ring_clk, ring_rst_n,      172   2.988 to 85.068 um         up to 143.088 um,
        ring_in_*, ring_out_*, gram_*                                           below u_mf_store
East    llr_*                                  83    2.988 to 42.348 um         up to 122.688 um,
                                                                                below u_llr_store
South   scan_en, scan_in, scan_out             19    28.140 to 114.348 um       west half
North   none                                   0
======  =====================================  ====  =========================  ==================

On the west edge clk is the southernmost pin, followed by the resets, the
ring clock and ring ports, and the Gram ports.

4.8 Global-route adjustment
---------------------------

Over a macro M6 is the only horizontal signal layer, and it reaches no cell
pin there. From release 3.0 the global route keeps 20% of M6's tracks in
reserve in place of the platform's 25% (``flow/scripts/fastroute.tcl``),
which took the overflow on the gated RTL from 16 to 5 edges. A reserve of
15% gave 3 edges, but the router's estimate of what detailed routing can fill
rose to 106%, so it only moves the count's threshold and was not taken. The
global route of release 3.0 ends with 8 overflowing edges, every one with
free tracks, around the south-west corner of ``u_gram_bank0`` on M2, M4 and
M6, and detailed routing ends with no violation (run *Power recovery*,
section 6).

5 Clock
=======

5.1 Main clock tree
-------------------

``clk`` enters at the south-west corner, while the lanes and most flip-flops
sit around the Gram banks. The tree builder drives every register from the
clk pin with LVT buffers of x4 to x24, with its skew bounded to 40 ps and the
clock wires estimated on M5. The following table gives the budget against the
figures of run Release 1.1.

================================  ==========  ==========================================
Part                              Budget      Built
================================  ==========  ==========================================
Insertion delay                   350 ps      323.2 ps, latest flop with the late
                                              derate at SS
Skew, every flip-flop and macro   80 ps       54.3 ps at SS, 33.0 ps at FF
clock pin
Registers on port paths against   25 ps       17.5 ps
the mean arrival
================================  ==========  ==========================================

The plan had a trunk of pre-placed LVT buffers on M6 and M7 from the clk pin
to a tap in the Gram channel, with 120 ps of the budget. It was built and
measured in run First route and then left out. Three BUFx24 reached the tap in
114 ps, but the tree below then needed 190 to 208 ps, for 304 to 322 ps in all
against 296 to 310 ps without the trunk. A second trunk, balanced to taps at
the centres of the clock-gate and register groups, reached its latest sink at
368.2 ps against 354.1 ps for the tree builder alone on the same placement
(run Clock trunk), so the tree builder alone drives the clock.

The SRAM clock pins are taken off the clock net before the tree is built.
Each macro then gets its own BUFx16f beside its pins, fed from the tree level
that puts it about 30 ps ahead of the registers' mean arrival, which cuts the
hold buffers at the macro inputs and gives the macro read paths time. The
arrival at every sink is given in the *Benxi-EPD integration notes*, section
2.2.

Clock gates are coarse, one for each lane and one each for the cavity, moment
and damping units, behind ``epd_clock_gate``. Their test enable is
``scan_en``, so every gate is open in shift mode.

Release 3.0 adds 310 fine gates, one for each register group written
together (*Benxi-EPD block specification*, section 3.3). Every gate, fine or
unit, takes the ungated clk of its module, so gates are one level deep. The
sinks of the tree are the flop and macro clock pins traced through the
gates, 18,965 in release 3.0, of which 17,110 are behind a gate. The
project's clock check measures insertion and skew over them and reports the
316 gates' clock pins apart, as the capture points of the enable paths. A
gate pin arrives ahead of its own sinks, by at most 140.8 ps at SS at a
lane's unit gate. The tree builder made 1,288 clock buffers and 10 macro
clock buffers, against 598 and 8 in release 2.1, since every gate output is
a net of its own. At SS the latest sink with the late derate arrives at
331.2 ps, the skew is 73.2 ps, and the 359 port registers lie from -3.7 to
+19.1 ps of the mean (run *Power recovery*).

5.2 Ring clock
--------------

``ring_clk`` enters on the west edge and drives only the ring node, the ring
side of the configuration crossing and scan chain 8, 94 flip-flops in the
west band. Its tree has no insertion limit of its own, and its port budgets
count from the mean arrival at its registers like those of clk.

6 Power
=======

The supply pins are M9 straps of VDD and VSS, and the block is fed from the
SoC's bumps through 16 um pads on a 50 um pitch for each rail (*Benxi-EPD
integration notes*, section 5). Signals route on M2 to M7, so M8 and M9 carry
power alone and are dense. The following table gives the grid.

==========  ======================  ==============================================
Layer       Strap                   Purpose
==========  ======================  ==============================================
M1, M2      0.018 um on every row   cell rails
M5          0.120 um every 5.4 um   rails to M6, vertical
M6          0.288 um every 5.4 um   horizontal
M7          0.544 um every 5.4 um   vertical, between M6 and M8
M8          1.8 um every 6 um       horizontal, spreads the pad current
M9          1.8 um every 6 um       vertical, supply pins under the pads
Macros      M5 every 2.7 um, M6     feed each macro's M4 supply pins, with via
            and M7 every 2.7 um     arrays from M8 at every crossing
==========  ======================  ==============================================

The pitches are those of each rail, VDD and VSS alternating. A 16 um pad
covers at least two M9 straps of its rail at any offset, because the straps
of a rail are 6 um apart. The macros draw 73 mW of the 123.1 mW in the
sign-off figures, so the grid over them is twice as dense as over the cells.
The static drop is 2.26% on VDD and 2.08% on VSS at each rail's worst bump
offset, against 3% (run Release 1.1), with the diagnosis in run Power grid
and the other offsets in the integration notes, section 5.2.

7 Spare cells
=============

7.1 Purpose and fix size
------------------------

Release 2.0 holds spare modules, so that a small fix to it can be made in
metal and vias alone, with every cell kept at its place. The spares serve a
fix of about 40 gates and 4 flops in one unit, on a path with slack, such as a
changed condition, an added gate in a control path or a retimed flag. A change
the size of release 1.2, which copied 398 cells of rounding arithmetic and
needed 33 cells resized, 24 of them to SLVT, stays an all-layer ECO, because
a metal-only fix can neither resize a cell nor change its threshold.

7.2 Module
----------

The following table gives the cells of one module and their threshold. It is
generated from the final DEF (run Spare cells), and the floorplan check holds
every module to the mix that ``flow/config.mk`` sets.

.. include:: tables/spare_summary.rst

Each input of a spare cell is tied by a tie cell of its own module, at the
value that turns off the cell's series stack and holds its output static:
high on NOR2, OR2, OAI22 and OA22, low on every other input. A tie cell
drives at most 16 inputs, so a module holds one TIEHIx1 for its 16 high
inputs and three TIELOx1 for its 34 low ones. A spare flop has its clock, D,
SI and SE tied low and its output open, and is on no scan chain and no clock
tree. A fix that uses it connects its clock to the nearest leaf net of the
tree. Every output of a spare drives nothing. A module is 26 cells of
2.97 um2 in four rows, 3.13 by 1.08 um. From release 3.0 the nearest leaf net
is usually a fine gate's output, which pulses only when its group is written,
so a fix clocks a spare flop from a leaf net of the ungated tree or a clock
tap (section 7.5).

7.3 Grid and pools
------------------

The modules stand on a 30 um grid over the core. A 15 um tile in which at
least half of the cells belong to the LLR unit, the scheduler, the ingress,
or the cavity, moment and damping units, and which holds at least a tenth of
the fullest tile's cells, is a dense tile and gets a module of its own. A
30 um tile with two dense quarters or more has no module at its centre, since
the dense modules cover it. Every second dense module, in a checkerboard of
the 15 um tiles, takes the SLVT twins of its logic cells. A grid point in a
macro, a halo, a pin halo, a channel mouth or a hard blockage gets its module
at the nearest legal place, and a module is added wherever a cell lies
farther than 34 um from every module, which leaves 6 um for the module's own
span and the later moves of cells. Every logic cell then has every spare type
within 40 um, measured to the spare cell itself. The moment unit alone covers
30 dense tiles, so release 2.0 holds 117 modules, more than the 80 to 100 of
the plan's estimate. The following picture shows the modules of the final
design, with LVT logic in blue and SLVT logic in red, over the density of
the cells.

.. image:: images/spare_cells.png

7.4 Insertion and checks
------------------------

The modules are inserted after global placement and scan stitching, at the
end of the global placement step, placed as clusters on free sites of the
rows, and fixed. Global placement, legalisation and every later step then
treat them as fixed cells. The logic spares, the tie cells and the tie nets
are dont_touch, so no repair sizes, buffers or removes them. The spare flops
are left free, because a dont_touch flop stops the tree builder, and every
flop search of the flow scripts (stitching, the leaf order of the chains, the
macro clock taps) skips the prefix ``spare_``.

The floorplan check holds the spares on the placed and the final design:
each module complete, on rows and the site grid and within 8 by 1.08 um,
every input on a tie net of its own module at the value above, every tie net
within the fanout limit, every flop clock tied low, every output unloaded,
no spare in a keep-out, the reach, and every spare of the placed design at
the same master, place and orientation in the final one. The compliance table
counts the spare cells apart at every stage from placement on, and the
hand-off netlist opens with a list of the modules with their places and
cells. The integration notes list every module.

A metal-only fix lists the spares that it uses. The floorplan check then holds
the listed cells as function cells of the final design: each is a spare at
its placed master and place, no input is on a tie net except SE and SI of a
used flop, which stay tied low so that the flop is on no chain, a used flop
is clocked from a leaf net of the tree, and every output drives a load. The
unused spares are held as above. The reach of the unused spares is reported
for each type against 40 um and is not judged, since the fix uses up spares
where it is made. A comparison of the GDS before and after the fix must find
differences on metal and via layers only.

7.5 Clock taps
--------------

In release 3.0 most leaf nets of clk are a fine gate's output, so the
floorplan check's leaf reach counts only ungated leaf nets, and ungated nets
that clock fine gates, and asks for one within 40 um of every module. After
the tree, a module farther than 35 um from every ungated leaf net gets a
clock tap: a BUFx2 whose input joins the nearest ungated leaf net and whose
output is left open for a later fix (``flow/scripts/clock_taps.tcl``). The
leaf reach is measured to every pin of a leaf net, taps included. The
following table gives the six taps of release 3.0, from the tree step's log.

======  ================================  ====================================
Module  Distance to the nearest leaf net  Leaf net of the tap
======  ================================  ====================================
088     35.3 um                           ``clknet_leaf_11_clk``
089     41.4 um                           ``clknet_leaf_4_clk``
102     45.0 um                           ``clknet_leaf_211_clk``
105     37.8 um                           ``clknet_leaf_11_clk``
106     50.1 um                           ``clknet_leaf_11_clk``
107     37.4 um                           ``clknet_leaf_227_clk``
======  ================================  ====================================

The six modules lie in the moment, cavity and damping regions. On the final
database every one of the 111 modules has an ungated leaf net or a tap within
40 um, worst 29.4 um. A fix that uses a spare flop clocks it from an ungated
leaf net or from a tap's output, or from a gated net whose enable covers every
cycle in which the flop must capture, and checks the hold of that flop.
