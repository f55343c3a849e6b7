.. ---------------------------------------------------------------------------
.. integration.rst  Datasheet of the slice for chip integration
.. ---------------------------------------------------------------------------

==============================
Benxi-EPD integration notes
==============================

Benxi-EPD is one slice of the uplink detector, and the SoC carries sixteen of
them side by side. Each slice is a flat hard block, ``benxi_epd``, with a die
of 264.222 by 166.860 um, two clocks, two resets, two AXI4-Stream ports, a
daisy-chained register ring and nine scan chains. Its function, ports and
registers are given in the *Benxi-EPD block specification* and the *Benxi-EPD
interface specification*, and its outline, macro places and clock plan in
*Benxi-EPD floorplan and clocking*.

These notes describe release 3.0, the current base layout. It keeps the
outline, pins, power grid pitch and clock entry of releases 1.1 to 2.1, clocks
300 register groups through fine clock gates, holds the clip marker of the LLR
beat in the RTL and places 115 spare modules anew. Release 3.0 is not signed
off, because the recorded sign-off run of its layout ended SIGNOFF OPEN on the
mutant check (section 9). Release 2.1, release 2.0's layout with the clip
marker built from 14 spare cells in metal and vias alone (section 8), stays
the signed-off release until release 3.0 signs off (*Benxi-EPD*, section 2).

Release 3.0's figures come from the working build of commit 826f958 and its
recorded sign-off run (run *Shared slots*), unless another run is named. The
hand-off views were written from the same build. The release run on a clean
clone of commit 2bc1c8a (run Release 3.0 slots) built the same final
DEF byte for byte, ended SIGNOFF FAIL on the mutant check alone and wrote
the hand-off views again. A figure of an earlier release
is given only beside release 3.0's, with its release and run. The tables of
pins, port budgets, clock arrivals, supply pins, scan chains and spare
modules are included from ``doc/tables/``. ``make tables`` writes them from
the final DEF, netlist, SPEF and SDC of a build with
``scripts/clock_arrivals.tcl`` and ``scripts/integration_tables.py``, each
names its run in its title, and they are written again on every new final
database with ``TABLE_RUN`` set to the run's name.

The following table gives the main figures of release 3.0 beside those of
release 2.1. Release 2.1's come from its release run (run Release 2.1,
*LLR clip marker ECO*), and its power from run Power baseline (*Power
recovery*, section 2). Cells and area leave out fill, tap and decap cells.

====================================  ===========================  ===========================
Figure                                Release 3.0                  Release 2.1
====================================  ===========================  ===========================
Die                                   264.222 x 166.860 um         same
Core                                  259.902 x 162.540 um         same
Macros                                10, 3,966 um2                same
Standard cells of the function        114,638                      125,810, 14 spares in use
Spare cells                           2,990 in 115 modules         3,028 unused in 117 modules
Standard-cell area                    18,171 um2                   19,343 um2
Registers of the function             18,794                       18,926
Clock gates, all LVT                  306, 300 fine and 6 unit     6 unit
SLVT share of all cells               20.96%                       18.28%
Starting utilization at the frozen    48.8%                        52.2%
die
Cell density after routing, core      47.5%                        50.5%
less the macros
Setup at SS, func                     +31.8 ps                     +26.2 ps
Hold at FF                            +11.8 ps in func and shift   +8.6 ps
Standard-cell power, func, workload   35.66 mW                     51.46 mW
window (section 5.3)
====================================  ===========================  ===========================

The core is the slot that the SoC reserves for the slice and is frozen. The
starting utilization counts the synthesized cells, every flip-flop at the
area of its scan flip-flop, and the macros over the core. Release 3.0's fine
gates take the hold multiplexers of their register groups out of the
netlist, so its starting utilization is 48.8% (cells 16,648 um2 and macros
3,966 um2), from the floorplan check of the working build.

1 Pins and port budgets
=======================

1.1 Pins
--------

Every signal pin sits on the die edge, on M4 on the west and east edges and
on M5 on the south edge, and the stream and ring pins are on a 0.48 um pitch.
The north edge carries no pin. Positions are measured along the edge from
the south-west corner of the die for the west and east edges and from the
west end for the south edge. The following table lists the pins of release
3.0 by edge, which are those of release 1.1.

.. include:: tables/pins_by_edge.rst

The clock pin is the southernmost pin of the west edge, followed northwards
by the resets and the ring clock, the ring ports and the Gram stream. The LLR
pins lie on the east edge below ``u_llr_store``, and the scan pins take the
west half of the south edge. The supply pins are given in section 5.

1.2 Port budgets
----------------

Every port is driven by or captured in a register next to its pin, and no
combinational path runs from an input to an output. Each budget is the part of
the clock period left to the outside, counted from the mean clock arrival at
the block's registers. An input delay is the time after the clock edge at
which the outside delivers the input at the pin, and an output delay is the
time that the outside needs from the pin to its own register. The limits are
those of the block specification's targets: 380 ps for the Gram stream,
because the channel-estimation block abuts, 470 ps for the LLR stream, whose
consumer sits across the cluster, 3.2 ns for the ring, and 30% of the period
for every other port. The following table gives the budgets that release
3.0's final database was closed to, from the SDC that the flow wrote, beside
each limit.

.. include:: tables/port_budgets.rst

In the shift mode every port has 3 ns, 30% of the 10 ns shift period. The
resets are asynchronous and have no budget. Their wires inside the block are
bounded to one clk period.

1.3 LLR format
--------------

Each of the six LLR fields of ``llr_tdata`` is an 8-bit two's-complement code
within -127 to +127, and a positive code favours the bit value 0. In
release 3.0 the code is Q5.2, so a code k stands for k/4 and the saturated
codes stand for +-31.75. The scale depends on the release, and the channel
decoder must be set up for the release that it receives. The following table
gives the format of each release.

=======  ======  =============  ============  =================================
Release  Format  Code k means   Range         Saturation
=======  ======  =============  ============  =================================
1.1      Q6.1    k/2            +-63.5        at +-127, no flag
1.2      Q5.2    k/4            +-31.75       at +-127, no flag
2.0      Q5.2    k/4            +-31.75       at +-127, no flag
2.1      Q5.2    k/4            +-31.75       at +-127, clip marker in bit 54
3.0      Q5.2    k/4            +-31.75       at +-127, clip marker in bit 54
=======  ======  =============  ============  =================================

Bit 54 of a beat is 1 when the limit at +-127 acted on at least one of its
six fields, that is, when a rounded magnitude was above 127. A field at
exactly +-127 without the marker was not clipped. Release 2.1 builds the
marker from spare cells, and release 3.0 holds it in the RTL with the same
function. Bit 54 is 0 in every earlier release, bits 63:55 stay reserved and
0, and clipping does not set the flag of bit 53. A channel decoder can lower
the gain ahead of detection when clipped beats become frequent. The field
positions, the zero fields of QPSK and 16-QAM, the layer, modulation and flag
fields, ``llr_tuser``, the stream protocol and the latency are the same in
every release (*Benxi-EPD interface specification*, section 3.2). So is the
throughput of frames of eight subcarriers. Release 3.0 shares its slots
among the frames and keeps 256.00 cycles a subcarrier for unpadded bursts of
every size from 1 to 8 (*Benxi-EPD block specification*, section 4.3). The
same sweep on the RTL of commit f5438d4, whose scheduler issues jobs frame by
frame as every earlier release's does, gave 984, 492 and 329 cycles for
bursts of one, two and three subcarriers. More LLRs saturate at high SNR in Q5.2 than in Q6.1, for example
33.9% against 15.6% for 64-QAM at 20 dB, with the same bit error rate (model
of commit 43e3d68, *Benxi-EPD block specification*, section 9.1).

2 Clocks
========

2.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other in both modes.
The following table lists them.

==========  ===========================  ===========  ============  ========================
Clock       Entry                        func period  shift period  Sinks
==========  ===========================  ===========  ============  ========================
clk         southernmost pin of the      0.943 ns     10 ns         flops and the ten macros
            west edge, M4
ring_clk    third pin of the west        8 ns         10 ns         ring node and the ring
            edge, M4                                                side of the crossing
==========  ===========================  ===========  ============  ========================

The block is timed with 28 ps of setup and 8 ps of hold uncertainty on both
clocks and 5% on-chip variation, setup at SS 0.63 V 100 C and hold at SS and
FF. The modes are ``func``, with ``scan_en`` held at 0, and ``shift``, with
``scan_en`` held at 1. Scan shift runs at 100 MHz on both clock pins through
the same trees, and ``scan_en`` at 1 opens every clock gate.

2.2 Insertion delay
-------------------

The clk tree is built inside the block from the clk pin. The SoC balances
the slices on its clock spine against the arrival at the sinks, which is
measured from the clk pin. The sinks are the flop and macro clock pins,
traced through the 306 clock gates, 18,716 in all and 16,890 of them behind a
gate. The gates' own clock pins are the capture points of their enable paths
and are not sinks. The following table gives the arrival of the rising edge
at every sink of release 3.0, from the final netlist, SPEF and SDC at both
corners. Min, mean, max and spread are taken midway between the early and
the late derate, and the last two columns give the earliest arrival with the
early derate and the latest with the late derate.

.. include:: tables/clock_arrivals.rst

The latest arrival with the late derate is 332.4 ps at SS, against the
insertion limit of 350 ps, and the spread over all sinks is 65.9 ps at SS and
38.6 ps at FF, against the 80 ps limit. The project's clock check gives
332.5 ps and 66.7 ps on the same database (run *Shared slots*). The macro
clock pins are fed on purpose ahead of the flops, 16.9 ps before their mean
at SS, which spares hold buffers at the macro inputs and gives the macro read
paths time. This lead widens the spread from the flops' own 49.8 ps to
65.9 ps at SS. The registers on port paths lie within 25.5 ps of the mean
arrival at SS, which sign-off holds to 5% of the period, 47.2 ps (``clocks``
check, run *Shared slots*). The project's clock check holds them within
25 ps and finds them at -16.1 to +24.6 ps (run *Shared slots*).

Release 2.1 arrived at its latest sink at 338.5 ps with a spread of 71.1 ps
at SS and 41.6 ps at FF, and its port registers lay within 7.1 ps of the
mean (run Release 2.1). Release 3.0's latest sink arrives 6.0 ps earlier
by the same check and spreads less at both corners, and its port registers
spread wider around the mean.

2.3 Ring and scan clocks
------------------------

``ring_clk`` drives 94 flops in the west band and has no insertion limit. Its
mean arrival at the ring registers is 119.1 ps at SS and 71.6 ps at FF, with
a spread of 1.7 ps at SS and 3.9 ps at FF (table above). Because the ring
ports are registered next to their pins, the ring clock skew between two
neighbouring slices is what the hold check of the chained ring path sees
(section 4.3). In the shift mode the scan chains on clk and on ring_clk
shift on these same trees.

3 Resets
========

3.1 Reset of each domain
------------------------

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are active low and may change at any time. Each passes a two-flop synchronizer
and then resets every register synchronously, so its clock must run while the
reset is held. The synchronized reset follows the pin at the second or third
rising clock edge, when the pin falls and again when it rises. The following
table gives the minimum lengths and what a reset of one domain alone does
(*Benxi-EPD block specification*, sections 3.1 and 3.2).

============  ==================  =========  ==================================================
Reset         Minimum length      func time  Reset of this domain alone
============  ==================  =========  ==================================================
rst_n         32 clk cycles       30.2 ns    Every unit, the reorder store bookkeeping and the
                                             skid buffers are emptied. Subcarriers in flight
                                             are lost, and an LLR packet being sent is cut.
                                             The configuration is requested again from the
                                             ring side.
ring_rst_n    8 ring_clk cycles   64 ns      The modulation and damping registers return to
                                             every layer QPSK and beta 64, the ring stage is
                                             cleared, and ring words passing through are
                                             dropped (section 4.2). Frames already accepted
                                             keep the configuration that they sampled.
============  ==================  =========  ==================================================

At power-up both resets must be asserted together, because the clk side must
not leave reset before the ring side has reset its configuration request. A
reset of either domain in the middle of a configuration transfer leaves the
clk domain with the old or the new configuration complete, never a mix.

``gram_tready`` and ``llr_tvalid`` fall in the cycle in which the synchronized
clk reset asserts. At power-up both are unknown until then, so the neighbouring
blocks ignore them at the first three clk edges after ``rst_n`` falls. No
transfer completes on either stream while the logic behind it is in reset. A
Gram beat that transfers before then is lost with the rest of its subcarrier,
and an LLR packet cut there is recognized by its layer index starting again
at 0 (*Benxi-EPD interface specification*, section 3.2).

3.2 Configuration after reset
-----------------------------

After a clk reset the clk side requests the configuration and holds the
request until a configuration arrives. The ring side answers with its current
registers, and after a ring reset it sends its default registers on its own.
The transfer is a four-phase request and acknowledge handshake
(*Benxi-EPD interface specification*, section 4.4). The ring clock must
therefore run, and ``ring_rst_n`` must be released, before a slice accepts
Gram messages. ``ring_clk`` may then stop. It must run while ``ring_rst_n`` is
low, for a ring frame to take effect, and after a clk reset until the
configuration has arrived again.

3.3 First access after reset
----------------------------

The following table gives the first transfer that each port takes after its
domain leaves reset.

==============  =============================================================
Port            First access after reset
==============  =============================================================
Gram stream     ``gram_tready`` stays low until the configuration has arrived
                from the ring side. The first beat transferred after that is
                taken, and the ingress drops beats until one with
                ``gram_tuser`` high, so an upstream block that was not reset
                may go on mid-message (*Benxi-EPD interface specification*,
                section 2.2).
LLR stream      ``llr_tvalid`` stays low until a subcarrier's LLRs are ready.
                The first beat is layer 0 of a new packet.
Register ring   The ring stage forwards and reads words from the first
                ring_clk edge after the synchronized reset falls. A word
                offered earlier is dropped, so the controller waits at least
                three ring_clk cycles after releasing ``ring_rst_n`` and starts
                with a word that has ``ring_in_first`` high.
==============  =============================================================

4 Register ring
===============

4.1 Chaining
------------

The slices are chained from ``ring_out_*`` of one slice to ``ring_in_*`` of
the next, and the first slice's ``ring_in_*`` is driven by the ring
controller. Every ring word passes a slice through one register stage, so it
reaches slice k, counted from 0 at the first slice after the controller, k
ring_clk cycles after it leaves the controller. A ring frame is three words,
and ``ring_in_first`` marks word 0, which carries a hop count in bits 7:0
(*Benxi-EPD interface specification*, section 4.2). Each slice forwards word 0
with the hop count less one, modulo 256, and the slice that receives a hop
count of 0 takes the frame. Sixteen slices therefore take the hop counts 0 to
15 in chaining order. The last slice's output may be left open or returned to
the controller, where word 0 comes back with its hop count less 16, modulo
256.

The ring has no flow control and no read-back, and the words of one frame may
come with gaps of any length. A new configuration takes effect from the first
frame whose first subcarrier is accepted after the configuration has crossed
into the clk domain, at most 6 ring_clk cycles and 4 clk cycles after word 2
of its frame arrives when no transfer is in progress (*Benxi-EPD interface
specification*, section 4.4).

4.2 Ring reset of one slice
---------------------------

A reset of one slice's ring domain drops every word that passes through that
slice during the reset, including words of frames bound for the slices after
it, and ``ring_out_valid`` of that slice stays low until the reset ends. The
cut frame is lost alone. A word with ``ring_in_first`` high always starts a
new frame, so the frames after it are read correctly by every slice. After a
ring reset of any slice the controller must write that slice's configuration
again, and resend every frame that it sent to later slices during the reset.

4.3 Timing between slices
-------------------------

Each slice was closed with 3.2 ns of the 8 ns period left to the outside at
each ring port, so the budgets do not add up by themselves between two
slices. Both ring ports are registered next to their pins, so the real
paths are far shorter, and the chip team checks the chained path from the
timing views of the two slices. The minimum input delay of 0 assumes that a
ring word changes no earlier than the clock edge at the receiving slice's
registers, so the ring_clk skew between neighbouring slices must stay below
the sending slice's minimum clock-to-output delay plus the wire delay.

5 Power
=======

5.1 Supply pins and bumps
-------------------------

The block has the supply net VDD and the ground net VSS, with their pins on
M9 as straps over the height of the core. Signals are routed on M2 to M7, and
M8 and M9 carry power only. The following table gives the supply pins of
release 3.0.

.. include:: tables/supply_pins.rst

The block is assumed to be fed from the SoC's bumps through 16 um pads on a
50 um pitch for each rail, with the VSS array offset from the VDD array by
half a pitch in both directions, so that the pads form a checkerboard. The
slices abut, so each slice sees the array at another offset. A pad feeds the
block where its centre lies on the die, through every M9 strap of its rail
under it. On this die a rail gets 5 or 6 pad columns and 3 or 4 pad rows, 15
to 24 pads. The M8 and M9 straps are 1.8 um wide every 6 um for each rail, so
every pad covers at least two straps of its rail at any offset.

5.2 Static IR drop
------------------

The static IR drop inside the block is limited to 3% of the supply on each
rail, 21 mV at the 0.7 V at which sign-off computes power, counted from the
pads. The drop in the bumps, the package and the SoC's own grid adds to it
and must be budgeted by the chip team. Sign-off feeds each rail at a point
every 2 um along each strap under each pad, at the offset that gives the rail
the fewest pads and the largest distance from a macro to its nearest pad. The
following table gives the drop of release 3.0 at each offset that was
analysed, beside that of release 2.1. The offset is the position of a VDD
pad centre from the die's lower left corner.

==================  ====  ===========  ===========  ====  ===========  ===========
VDD array offset    VDD   VDD drop,    VDD drop,    VSS   VSS drop,    VSS drop,
(um)                pads  release 3.0  release 2.1  pads  release 3.0  release 2.1
==================  ====  ===========  ===========  ====  ===========  ===========
49, 17 (VDD) and    15    2.17%        2.26%        15    1.95%        2.08%
24, 42 (VSS)
14, 4               24    1.39%        1.44%        15    1.57%        1.65%
0, 0                24    1.47%        1.53%        15    1.82%        1.89%
25, 25              15    1.85%        1.94%        24    1.34%        1.52%
49, 18              15    2.06%        2.15%        15    1.33%        1.51%
==================  ====  ===========  ===========  ====  ===========  ===========

The first row is the sign-off configuration, with each rail at its own worst
offset. Release 3.0's figures there come from the recorded sign-off run of the
working build (run *Shared slots*). The other four rows are the alignments of
``make ir-alignments`` on the same layout in the same run, each below the
first row on both rails. Release 2.1's figures come from its release run, and
releases 2.0, 1.2 and 1.1 gave the same drop as release 2.1 within 0.04 points
at every offset (runs Release 2.0, Release 1.2 and Release 1.1). At the
sign-off offsets the worst drop of both rails lies at ``u_cavity_var``, the
north end of the east two-port column, in every release. At release 3.0's
other offsets it lies at a store of the two columns or at the clock buffer of
``u_cavity_mean`` (run *Shared slots*). The bump pads, the package and the
SoC's grid are not part of these figures.

5.3 Power
---------

The whole block draws 122.5 mW on the sustained workload of the testbench at
the typical corner over the whole run (run Release 2.0; 123.1 mW in releases
1.1 and 1.2), 2.8 W/mm2 over the die. From release 3.0 the locked limits
measure power over the steady interval of the workload run, which the
testbench reports. In release 3.0's workload run it lies from 4,004.0 to
25,044.2 ns. Release 2.1 draws 124.49 mW in the interval of its own workload
run, from 3,045.9 to 24,289.8 ns, of which standard cells 51.46 mW (run Power
baseline). Sign-off takes each macro's power from its Liberty view and adds
the power of the following table to it, so the macros draw 73 mW in these
figures, against the 26 mW that the requirements assume. The drop figures
therefore hold at a higher macro current than the requirement states.

==========================  =====  ==========  =====
Macro                       Count  Power each  Total
==========================  =====  ==========  =====
fakeram_256x64              3      3 mW        9 mW
fakeram7_128x64             1      3 mW        3 mW
fakeregfile_128x64          2      3 mW        6 mW
fakeregfile_64x64           4      2 mW        8 mW
Total                       10                 26 mW
==========================  =====  ==========  =====

The following table gives release 3.0's power in func mode from the instance
table of sign-off's power check (run *Shared slots*), summed by class as
``make power-table`` sums it, beside release 2.1's in its own window.

==================================  ===============  ===============
Figure                              Release 3.0      Release 2.1
==================================  ===============  ===============
Standard cells                      35.66 mW         51.46 mW
Registers                           12.87 mW         25.39 mW
Clock buffers                       7.04 mW          10.81 mW
Clock gates                         0.31 mW          0.05 mW
Combinational                       15.06 mW         14.84 mW
Leakage of the standard cells       0.39 mW          0.36 mW
Macros, Liberty alone               47.03 mW         47.03 mW
Macros, Liberty and the limits'     73.03 mW         73.03 mW
figures
Whole block                         108.68 mW        124.49 mW
==================================  ===============  ===============

``make shift-power`` shifts a pseudo-random pattern through the nine chains of
the final netlist at 100 MHz with ``scan_en`` at 1 and analyses 400 cycles at
the typical corner. It has not been run on release 3.0's layout, and neither
has its calibration on the func workload (``make workload-power``), so the
power in shift mode is not known.

The block holds 306 clock gates, all LVT: 300 fine gates over 10,480 flops
and 6 unit gates over 6,410 flops (final netlist, run *Shared slots*). A
fine gate opens only in the cycles in which its group is written. The enable
duty of release 3.0's gates on the workload has not been measured. In shift
mode ``scan_en`` opens every gate.

6 Scan
======

The block has nine scan chains, chains 0 to 7 on clk and chain 8 on
ring_clk, so that no chain crosses clocks and no lockup latch is needed. The
ports are ``scan_en``, ``scan_in[8:0]`` and ``scan_out[8:0]``. Shift runs at
100 MHz on both clocks with ``scan_en`` at 1, and capture runs with
``scan_en`` at 0 under the func constraints. The chains are stitched by
location after placement and again in the order of the clock leaf nets after
the clock tree. The following tables give each chain of release 3.0 as
traced through the final netlist, and the flip-flops outside the chains.
Buffers counts the buffers and inverters on the chain's scan path, most of
them hold buffers.

.. include:: tables/scan_chains.rst

Every flip-flop of the function is scanned except the first stages of the
five synchronizers. The spare flops are on no chain (section 8). Release 3.0
holds the clip marker in the RTL, so its three registers are scanned. In
release 2.1 the marker register and the skid and output registers of
``llr_tdata[54]`` are spare flops with SE and SI tied low, whose clock and
data the metal-only fix connected, so scan test does not reach them (*LLR
clip marker ECO*). ``make scan-sim`` shifts a pattern through all nine
chains of the placed and the final netlist, hold buffers included, with
timing off, and passed on release 3.0's netlists (run *Shared slots*).

7 Restricted cell list
======================

The block uses only the restricted cell list of the yield council, which the
restricted library is derived from by script at build time. The following
table gives its rules and the cells of the kit's LVT and SLVT libraries that
each rule removes, from the restricted library of run *Shared slots*.

==========================================================  =============
Rule                                                        Cells removed
==========================================================  =============
No fractional-drive (below x1) cells except tie cells       122
No AOI or OAI cells with three-input legs                   38
No SLVT flops, latches or clock gates                       33
SLVT at most 25% of instances                               share checked
==========================================================  =============

The compliance report of release 3.0 holds no banned instance in any netlist
from synthesis to the final database, spare cells included (run *Shared
slots*). The final database holds 114,638 standard cells of the function and
2,990 spare cells without fill, tap and decap cells. The SLVT share is 20.96%
of all of them and 20.77% of the function's cells, against 23.85% in the
synthesized netlist, and the 306 clock gates are LVT. The SLVT cells stay
while the hold multiplexers of the gated groups leave the netlist, so the
share rose from release 2.1's 18.28% (run Release 2.1). The figures of every
stage are given in *Benxi-EPD cell compliance*.

8 Spare cells
=============

Release 3.0 holds 115 spare modules for metal-only fixes, each of 26 cells.
Their inputs are tied off, their outputs drive nothing, and the spare flops
have their clock tied low and are on no chain and no clock tree. Every
instance name begins with ``spare_``, and the hand-off netlist opens with the
list of modules. The spares serve a fix of about 40 gates and 4 flops in one
unit on a path with slack. Every logic cell has every spare type within
40 um, at most 30.8 um away (floorplan check, run *Shared slots*), and
*Benxi-EPD floorplan and clocking*, section 7, gives the rules. The following
tables give the modules by pool and the cells of one module, and then every
module with its place, from the final DEF.

.. include:: tables/spare_summary.rst

.. include:: tables/spare_modules.rst

No spare of release 3.0 is in use. Most leaf nets of release 3.0 are a fine
gate's output, which pulses only when its group is written. A fix that uses a
spare flop therefore clocks it from an ungated leaf net of clk or from a clock
tap's output, or from a gated net whose enable covers every cycle in which the
flop must capture, and checks the hold of that flop. One clock tap, a BUFx2 on
the ungated leaf net ``clknet_leaf_143_clk`` with its output open, serves
module 008 and lies 18.6 um from the module's first spare flop. Every module
has an ungated leaf net or the tap within 30.3 um (floorplan check, run
*Shared slots*). No spare is gated and no fine gate is a spare (*Benxi-EPD
floorplan and clocking*, section 7.5). The spare flops are timed only once a
fix connects them, and until then the hand-off constraints leave them
unclocked, 230 flops in release 3.0 (hand-off read-back of the working build).

Release 2.1's clip marker uses 14 spare cells of three modules of release
2.0's layout, which held 117 modules, and the other 3,028 spares stay tied
off. The hand-off netlist of release 2.1 marks each used cell with its role,
and the used flops are timed like the function's registers (*LLR clip marker
ECO*).

9 Deviations and unchecked items
================================

The following table lists every deviation from the kit and every item that
was not checked in release 3.0, with what it means for integration.

=============================  ================================================================
Item                           Deviation or gap
=============================  ================================================================
Sign-off                       Release 3.0 is not signed off. The recorded sign-off run of
                               its layout ended SIGNOFF OPEN with 28 checks passed and the
                               mutant check open on its pending row. That check caught 25 of
                               the 30 mutants over all modules against 26, and 17 of 20 in
                               control logic against 14 (run *Shared slots*). Release 2.1
                               stays the signed-off release.
Macro timing views             The macros have a typical Liberty view only, which is used at
                               SS and FF with a 10% derate on their own arcs. Every figure that
                               rests on it is an estimate: setup and hold of the paths into and
                               out of the macros, the hold buffers at the macro inputs, and the
                               macro clock lead.
Macro models and layout        The kit ships no simulation model of fakeram7_128x64 and models
                               with other ports for the fakeregfile macros, so the project has
                               its own models (``rtl/macros/``). The macros have no layout,
                               so their GDS cells are empty and the SoC's memories of the same
                               footprint and pins take their place.
Macro power                    The macros' Liberty power with 3 or 2 mW added to each (73 mW
                               in all, section 5.3), above the 26 mW that the requirements
                               assume.
Antenna                        Not checked, because ASAP7 has no antenna rules.
LVS                            The kit has no LVS deck, so LVS traced the metal to the cells'
                               pins without device extraction.
Unscanned registers            The first stages of the five synchronizers (section 6). In
                               release 2.1 also the marker register and the skid and output
                               registers of ``llr_tdata[54]``, which are spare flops with SE
                               and SI tied low.
Static IR drop                 Computed for five bump alignments (section 5.2), not for every
                               offset. The bumps, the package and the SoC's grid are not in the
                               figures. Current density is not judged.
Scan shift                     Simulated with timing off, so it checks the chain order and the
                               scan connections but not hold on the shift paths.
Spare cells                    No metal-only fix has been made with release 3.0's spares.
                               The spare flops are unclocked.
Global route                   Met in release 3.0, whose global route ends with no
                               overflowing edge (run *Shared slots*). Release 2.1's, that of
                               release 2.0's layout, ended with 12 overflowing M6 edges over
                               the west store column. Detailed routing of both is clean.
Power in shift mode            Not measured on release 3.0's layout (section 5.3).
Hand-off views                 The block's LEF abstract has one obstruction over the whole die
                               on M1 to M9, so the SoC routes around the block, not over it.
                               The timing models leave out the exceptions given with
                               ``-through`` or ``-to`` (the crossings between clk and
                               ring_clk), and their arcs include the 5% OCV derate. The kit
                               has one set of RC rules, so the SS and FF SPEF files are the
                               same (hand-off views of the working build).
=============================  ================================================================
