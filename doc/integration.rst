.. ---------------------------------------------------------------------------
.. integration.rst  Notes for integrating the slice into the SoC
.. ---------------------------------------------------------------------------

==============================
Benxi-EPD integration notes
==============================

1 Block
=======

Benxi-EPD is one slice of the uplink detector, and the SoC carries sixteen of
them. Each slice is a flat hard block, ``benxi_epd``, with two clocks, two
resets, two AXI4-Stream ports, a daisy-chained register ring and nine scan
chains. Its function, ports and registers are given in the *Benxi-EPD block
specification* and the *Benxi-EPD interface specification*, and its outline,
pin placement, clock tree and power grid in *Benxi-EPD floorplan and
clocking*.

The block has not been synthesized, placed or signed off yet. Every figure
below is a limit or a plan, and those still to be measured are marked so.

2 Clocks
========

The block has two clocks, which are asynchronous to each other in both modes.
The following table lists them.

==========  ==========  ===========  ============  =====================================
Clock       Port        func period  shift period  Relation
==========  ==========  ===========  ============  =====================================
clk         clk         0.943 ns     10 ns         main clock, at the southwest corner
ring_clk    ring_clk    8 ns         10 ns         asynchronous to clk
==========  ==========  ===========  ============  =====================================

The block is timed with 28 ps of setup and 8 ps of hold uncertainty on both
clocks and 5% on-chip variation, setup at SS 0.63 V 100 C and hold at SS and
FF. The insertion delay of clk from its port to every flip-flop and macro
clock pin is at most 350 ps, with at most 80 ps of skew, so that the slices
can be balanced with each other on the SoC's clock spine. The measured
insertion delay of each corner will be given with the hand-off views. The
ring clock has no insertion limit.

The modes are ``func``, with ``scan_en`` held at 0, and ``shift``, with
``scan_en`` held at 1.

3 Resets
========

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are active low and may change at any time. Each passes a two-flop synchronizer
and then resets every register synchronously, so its clock must run while the
reset is held. The following table gives the minimum lengths of the block
specification, section 3.1.

============  ======================  ================
Reset         Minimum length          At the func clock
============  ======================  ================
rst_n         32 clk cycles           30.2 ns
ring_rst_n    8 ring_clk cycles       64 ns
============  ======================  ================

At power-up both resets must be asserted together, so that the ring side's
configuration request is reset before the clk side leaves reset.

``gram_tready`` and ``llr_tvalid`` fall in the cycle in which the synchronized
reset asserts, at the second or third clk edge after ``rst_n`` falls. A Gram
beat that transfers before then is lost with the rest of its subcarrier, and
an LLR packet cut there is recognized by its layer index starting again at 0.

After a clk reset, ``gram_tready`` stays low until the configuration has come
from the ring side. The ring clock must therefore run, and ``ring_rst_n`` must
be released, before a slice accepts Gram messages. A reset of the ring domain
alone returns the slice's modulation and damping registers to their defaults
(every layer QPSK, beta 64), and frames already accepted keep the
configuration that they sampled. A reset of either domain in the middle of a
configuration transfer leaves the clk domain with the old or the new
configuration complete.

4 Ports and budgets
===================

Every port is registered next to its pin. The budgets below are the part of
the clock period left to the outside, counted from the mean clock arrival at
the block's registers. An input delay is the time after the clock edge at
which the outside delivers the input at the pin, and an output delay is the
time that the outside needs from the pin to its own register. Every minimum
delay is 0. Every input is assumed to be driven by BUFx4_ASAP7_75t_L and every
output to drive 5 fF. The following table gives the budgets and the pin sides.

==================  =============================================  =========  =============  ==========================
Interface           Ports                                          Clock      Budget         Edge
==================  =============================================  =========  =============  ==========================
Gram stream, slave  gram_tvalid, gram_tdata[127:0], gram_tlast,    clk        380 ps in      west
                    gram_tuser, gram_tready                                   and out
LLR stream, master  llr_tvalid, llr_tdata[63:0], llr_tlast,        clk        470 ps in      east, below u_llr_store
                    llr_tuser[15:0], llr_tready                               and out
Register ring       ring_in_valid, ring_in_first,                  ring_clk   3.2 ns in      west
                    ring_in_data[15:0], ring_out_valid,                       and out
                    ring_out_first, ring_out_data[15:0]
Clocks and resets   clk, rst_n, ring_clk, ring_rst_n                          resets are     west, clk southernmost
                                                                              asynchronous
Scan                scan_en, scan_in[8:0], scan_out[8:0]           clk,       3 ns in and    south, west half
                                                                   ring_clk   out (30% of
                                                                              10 ns)
==================  =============================================  =========  =============  ==========================

The Gram budget allows for the channel-estimation block, which abuts the west
edge, and the LLR budget for a consumer across the cluster. The block's own
share of each path will be given with the hand-off views.

The upstream block marks the first and the last subcarrier of a burst with the
first-of-burst and last-of-burst flags of beat 0 (interface specification,
section 2.1). A frame otherwise closes only after its eighth subcarrier, at a
dropped message or after 1,024 clk cycles without a Gram beat, so the last
subcarriers of a burst without the flag wait that long before they are
processed.

5 Register ring
===============

The slices are chained from ``ring_out_*`` of one slice to ``ring_in_*`` of
the next. Every ring word passes a slice through one register stage, so it
reaches slice k, counted from 0 at the first slice after the controller, k
ring_clk cycles after it leaves the controller. A controller addresses slice k
with hop count k in word 0 of a ring frame. Each slice decrements the hop
count, and the slice that receives 0 takes the frame, so sixteen slices take
hop counts 0 to 15. The last slice's output may be left open or returned to
the controller, where word 0 comes back with its hop count less the number of
slices, modulo 256.

The ring has no flow control and no read-back. A reset of one slice's ring
domain drops every word that passes through that slice during the reset,
including frames bound for the slices after it, and returns that slice's
registers to their defaults. Because ``ring_in_first`` marks word 0, only the
frame that is cut is lost, and later frames are read correctly. After a ring
reset of any slice the controller must write that slice's configuration again
and resend every frame that it sent to later slices during the reset.

A new configuration takes effect from the first frame whose first subcarrier
is accepted after the configuration has crossed into the clk domain. The
interface specification does not bound the crossing time yet, so a
configuration that must apply to a burst is written before the burst starts,
with time to cross.

Between two slices the ring budgets do not add up by themselves, because each
slice may use up to 4.8 ns of the 8 ns period on its own ring paths. Both ring
ports are registered next to their pins, so the real paths are far shorter.
The chip team checks the chained path from the timing views of the two slices.
The minimum input delay of 0 assumes that a ring word changes no earlier than
the clock edge at the receiving slice's registers, so the ring_clk skew
between neighbouring slices must stay below the sending slice's minimum clock
to output delay plus the wire delay.

6 Power
=======

The block has the supply net VDD and the ground net VSS, with their pins on
M9. Signals are routed on M1 to M7, and M8 and M9 carry power only. The block
is assumed to be fed from the SoC's bumps, with 16 um pads on a 50 um pitch
for each rail. The M9 straps of each rail are placed under the assumed pads of
that rail, and sign-off's power sources are points on those straps under each
pad. The SoC's bump map must therefore put the pads of each rail over the M9
straps of that rail. The chip team confirms the real pad positions, and the
sign-off feed points are moved to them.

The static IR drop inside the block is at most 3% of the supply on each rail
(21 mV at the typical 0.7 V), counted from those feed points. The drop in the bumps, the package and the
SoC's own grid adds to it and must be budgeted by the chip team. The
following table gives the power assumed for the macros.

==========================  =====  ===============
Macro                       Count  Power each
==========================  =====  ===============
fakeram_256x64              3      3 mW
fakeram7_128x64             1      3 mW
fakeregfile_128x64          2      3 mW
fakeregfile_64x64           4      2 mW
==========================  =====  ===============

The macros draw 26 mW together, and the whole block is estimated at about
2 W/mm2. The measured power of the workload run will be given with the
hand-off views.

7 Scan
======

The block has nine scan chains, chains 0 to 7 on clk and chain 8 on ring_clk,
so that no chain crosses clocks and no lockup latch is needed. Every
flip-flop is scanned except the first stages of the synchronizers. Shift runs
at 100 MHz on both clocks with ``scan_en`` at 1, which also opens every clock
gate. Capture runs with ``scan_en`` at 0 under the func constraints. The
chains are stitched by location after placement, and their lengths and order
will be given with the hand-off views.

8 Hand-off views
================

The views are built by ``make handoff`` from the routed database. None has been
built yet. The following table lists them.

==========  ================================================================
View        Contents
==========  ================================================================
GDS         the block's layout. The kit's fakeram and fakeregfile macros
            have no layout, so the GDS holds no geometry for them, and the
            SoC's memories of the same footprint and pins take their place.
LEF         the abstract, with the signal pins, the supply pins on M9 and
            the obstructions of every layer that the block uses
Liberty     timing models of the block at the slow and the fast corner, one
            file for each corner
Netlist     the final Verilog netlist, with the scan chains stitched
SPEF        parasitics extracted from the final layout
SDC         the block's constraints for the modes func and shift
==========  ================================================================

9 Estimates
===========

The kit's fakeram and fakeregfile models have only a typical Liberty view,
which is used at every corner with a 10% derate. Every figure that rests on
it, among them the timing of paths into and out of the macros and the hold
buffers at the macro inputs, is an estimate until the SoC's memories replace
these models. The macro powers of section 6 are assumed figures, not taken
from the models.
