.. ---------------------------------------------------------------------------
.. llr_clip_eco.rst  Release 2.1, the clip marker as a metal-only ECO
.. ---------------------------------------------------------------------------

=====================
LLR clip marker ECO
=====================

1 Change
========

Bit 54 of ``llr_tdata``, reserved and 0 up to release 2.0, becomes the clip
marker of the beat in release 2.1. It is 1 when the saturation at plus or
minus 127 acted on at least one of the beat's six LLR fields, that is, when
the magnitude of rnd(diff g, 19) exceeds 127 before the limit. In the LLR
unit this is one marker register, which ORs the two clamp selects of each
product cycle over the layer's three product cycles, bit 54 of the LLR
store's write and read data, and bit 54 of the skid and output registers.
The patched RTL describes exactly the logic below (*Benxi-EPD block
specification*, interface specification section on the LLR beat).

The change is a metal-only ECO on release 2.0's signed-off database, the
output of release 2.0's own ECO stage with its 45 hold buffers. The flow
variant ``llr_clip`` reads that database, builds the marker from spare cells,
routes the changed nets and writes the final report and the GDS. Release
2.0's RTL, constraints, flow and sign-off configuration are unchanged, and
``make`` still builds release 2.0.

The following runs are recorded here. Every layout run used 8 threads.

====================  =============================================================  ===========
Run                   Build                                                          Commit
====================  =============================================================  ===========
Clip ECO, selects A   first ECO script, selects by first complete fan-in, to GDS     d661668
                      and a sign-off run of the layout groups
Clip ECO, selects B   selects by simulation of the overflow's cone, to GDS, and the   4dfa6ba
                      equivalence checks
Clip ECO record       the recorded whole sign-off run of the ECO configuration, on   a350cbf
                      the working build
Release 2.1           ``make signoff`` and ``make handoff`` on a clean clone         e99533f
====================  =============================================================  ===========

2 Logic
=======

Every spare flop has only QN, so each register keeps the RTL's value as its
state and an inverter restores the true value where it is needed. The
following table gives the cells that the ECO script (``eco/llr_clip_eco.tcl``)
took, all from three modules. Module spare_100 lies 2.9 um from the centre of
the select drivers and the position registers, spare_030 4.5 um from the
``llr_tdata[54]`` pin, and spare_116 4.8 um from the store's ``wd_in[54]``.

======================  ==========  =========================================
Cell                    Master      Role
======================  ==========  =========================================
spare_100_sdfhx1_0      SDFHx1      marker register ``beat_clip``
spare_100_nand2x1_0     NAND2x1     position nonzero, from both position QN
spare_100_ao22x1_0      AO22x1      marker and position, or the re select
spare_100_or2x2_0       OR2x2       marker next state, with the im select
spare_100_invx2_0       INVx2       marker value, to the store and the AO22
spare_116_bufx2_0       BUFx2       hold buffer of the store's ``wd_in[54]``
spare_030_sdfhx1_0      SDFHx1      skid register ``skid_data[54]``
spare_030_sdfhx1_1      SDFHx1      output register ``out_data[54]``
spare_030_invx2_0       INVx2       read data ``rd_out[54]`` inverted
spare_030_oai22x1_0     OAI22x1     skid next state
spare_030_ao22x1_0      AO22x1      skid or read, inverted
spare_030_aoi22x1_0     AOI22x1     output next state
spare_030_invx2_1       INVx2       output value
spare_030_bufx2_0       BUFx2       port buffer of ``llr_tdata[54]``
======================  ==========  =========================================

The skid and output registers share bit 53's selects and clock, so the port
registers stay together: the script takes the nets paired with the store's
``rd_out[53]`` and with bit 53's own value in the AO22 selects of
``skid_data[53]`` and ``out_data[53]``, and the leaf net that clocks
``out_data[53]``. The marker register joins the leaf net of the register
nearest its place. Every spare flop keeps SE and SI on its module's tie-low
net, so the three registers are on no scan chain. The store's ``wd_in[54]``
and the port leave their tie cells, which stay in place on nets of their own.

The script clears dont_touch on each spare and tie net that it rewires and
sets it again on the used logic cells and those nets. Placement estimates
gave 9.0 ps of hold at the store's ``wd_in[54]`` at FF without a buffer and
21.8 ps with one, against the script's target of 15 ps, so one spare buffer
stands in front of the pin.

3 Clamp selects
===============

Synthesis leaves the two clamp selects as unnamed nets. The script searches
the forward cone of each dimension's overflow register, keeps the nets whose
fan-in is exactly that dimension's 62 product, overflow and sign registers,
and simulates each over 4,096 vectors from the cells' Liberty functions, a
third of them at rounded magnitudes of 126 to 129 and 255 to 256. The select
is the one net that equals the specification's select, or its inverse, and is
not a buffered or inverted copy of such a net. The following lines come from
the ECO stage's log.

::

    Clamp select re: 62 product registers, 53 nets in the overflow's cone
      u_llr._05222_        AND3x1_ASAP7_75t_SL       1 loads     3 of 4096 vectors differ ...
      u_llr._05224_        OR2x2_ASAP7_75t_SL        5 loads     0 of 4096 vectors differ ...
    Clamp select re: u_llr._05224_, driven by u_llr._11677_ (OR2x2_ASAP7_75t_SL), true
    Clamp select im: 62 product registers, 51 nets in the overflow's cone
      u_llr._04265_        NAND2x1_ASAP7_75t_SL      1 loads   963 of 4096 vectors differ ...
      u_llr._05256_        OR3x2_ASAP7_75t_SL        8 loads     0 of 4096 vectors differ ...
    Clamp select im: u_llr._05256_, driven by u_llr._11709_ (OR3x2_ASAP7_75t_SL), true

The first script took the net where the fan-in first reaches every register
(run *Clip ECO, selects A*). For re that was ``u_llr._05222_``, which misses
a term that synthesis ORs in one cell later, and for im ``u_llr._04265_``, an
inner term. The layout groups of sign-off passed on that layout, but the
equivalence check found the marker register without a partner, and a
simulation of the cone showed both nets off the select. Both selects are true
nets, so the marker takes an AO22 and an OR2. Equivalence of the ECO's final
netlist with the patched RTL confirms the choice (section 5).

4 Routing and masks
===================

Only the nets whose pins changed were routed again: the 14 new nets, the tie
nets that the spares left, the selects, position, skid and output select
nets that gained a load, the two leaf clock nets, the store's read net and
the port net, 38 in all. The detailed router found 2 violations in its first
pass and repaired them in the second, and no repair step inserted or sized a
cell. The stage takes 17 s, and the final report and the GDS another 36 s.

The layer comparison of release 2.0's and release 2.1's GDS (``make
compare-gds``, an XOR of every layer in 20 um tiles and a comparison of the
labels) gives the masks to make again:

::

    layers that differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
    GDS COMPARE PASS  12 of 43 layers differ, metal and via layers only

Every base layer, V0, M1, M8 and M9 are unchanged. The picture shows the
used spares (squares for flops, dots for gates) and the ECO's nets by layer
over the macros, with the other rerouted nets in grey. The marker sits west
of the cavity stores, and the skid and output registers by the
``llr_tdata`` pins at the south-east, joined to the store's read pin by the
long read net on the east side.

.. image:: ../doc/images/llr_clip_eco.png

5 Sign-off
==========

The recorded run, ``signoff run signoff/benxi_epd_llr_clip.toml -j 8
--record``, gave SIGNOFF PASS with 30 checks passed and antenna, rebuilt,
levels and record not applicable, and wrote the configuration's rows of
``runs/signoff.csv``. The following lines come from its report.

::

    PASS  frozen       7 of 7 items passed, 459 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  rtl          7 of 7 items passed, 2226 s
            note: not a full proof: 2039 of 58055 compare points rest on 20000 random cycles ...
    PASS  faults       2 of 2 items passed, 145 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38
    SIGNOFF PASS benxi_epd_llr_clip: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check starts from release 2.0's final DEF and keeps ports, pins,
pin order, outline, base layers and the clock tree. Its except list names the
three used spare flops, the tree's only new sinks. The two faults, the marker
never set and the marker set at a rounded magnitude of 127, each fail the
bench. The rtl check holds the ECO's netlist to the patched RTL, and its
random points are the macro address inputs that every release leaves to
random runs.

The equivalence check compares the ECO's netlist with a reference netlist.
The resynthesized patched RTL (``make llr-clip-synth``) served first: the
marker's registers matched, but synthesis had restructured the multipliers of
every unit (152 cells fewer, the same at 6 and 8 threads), and 726 registers
stayed undecided, which fails the check. The reference is now release 2.0's
synthesized netlist with the marker patched in by the ECO's own queries and
logic (``eco/llr_clip_netlist.tcl``), new cells in place of the spares and the
three registers under their synthesized names. With it the check passed in
83 s.

The following table gives the new endpoints in func mode from the recorded
run. Every new path meets release 2.1's goals with room, and the worst setup
and hold of the block are release 2.0's paths.

=======================  ==========  =========  ==========  =========
Endpoint (ps)            SS setup    SS hold    FF setup    FF hold
=======================  ==========  =========  ==========  =========
marker register D        +219.0      +95.8      +519.4      +45.7
skid register D          +587.5      +55.0      +632.4      +23.5
output register D        +155.9      +63.3      +283.1      +28.1
LLR store ``wd_in[54]``  +672.8      +89.4      +764.2      +19.6
port ``llr_tdata[54]``   +328.2      +92.0      +387.5      +42.0
=======================  ==========  =========  ==========  =========

The port's row is against the LLR port budget of 470 ps. The own checks of
the ECO's final files passed: the floorplan check with the 14 used spares as
function cells (28 inputs on logic, SE and SI of the 3 flops tied low, each
flop on a leaf net of clk) and the 3,028 unused spares within 40 um of every
logic cell (worst 30.6 um, reported), the clock check (338.5 ps insertion,
71.1 ps spread at SS, 41.6 ps at FF), the scan shift through the nine chains
with the three used flops out of the shift, the four-state reset simulation
of the resynthesized, patched and final netlists, and compliance with no
banned cell and 18.28% SLVT.

The release run on a clean clone of e99533f, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, rebuilt release 2.0 and the ECO with a final DEF
byte-identical to the working build's, and gave the following lines (72 min).

::

    GDS COMPARE PASS  12 of 43 layers differ, metal and via layers only
    SIGNOFF PASS benxi_epd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS benxi_epd_llr_clip: 31 passed; not applicable: antenna, rebuilt, levels

Both record checks passed 20 of 20 items against ``runs/signoff.csv``, and
every own check of each release passed. The four other alignments of
``make ir-alignments`` gave at most 2.15% VDD and 1.89% VSS on release 2.1,
the same as on release 2.0. ``make handoff`` stopped at once on that commit,
because the default database path, written with a variable of the ECO's make
include, was empty where the view rules take it as a prerequisite. With
``FINAL_ODB`` and ``HANDOFF_USED_SPARES`` given on the command line it wrote
release 2.1's views and read each back in 209 s: the timing read-back
accepted the 231 unused spare flops as unclocked, and the Liberty models time
``llr_tdata[54]`` and leave only 63:55 without arcs. Commit da002e3 fixes
the default.

6 Before and after
==================

The following table compares release 2.1 with release 2.0 from the two
recorded runs.

==================================  ====================  ======================
Figure                              Release 2.0           Release 2.1
==================================  ====================  ======================
Function cells                      125,810               125,810 and 14 spares
Unused spare cells                  3,042                 3,028
Standard-cell area                  19,343 um2            19,343 um2
Power on the workload               122.519 mW            122.525 mW
Wire length                         847,441 um            847,730 um
Timed endpoints                     76,834                76,844
Setup at SS, func                   +26.2 ps              +26.2 ps
Hold at FF, func and shift          +8.6 ps               +8.6 ps
Static drop at sign-off offsets     2.26% VDD, 2.08% VSS  2.26% VDD, 2.08% VSS
clk insertion and spread at SS      338.5 ps, 71.1 ps     338.5 ps, 71.1 ps
Port registers against the mean     7.1 ps                7.1 ps
Nets routed again                                         38
Masks changed                       all                   12 (M2 to M7, V1 to V6)
==================================  ====================  ======================

7 Not checked and open
======================

The following was not checked or stays open:

- no input makes a 64-QAM layer clip only in its last product cycle, since
  the difference of bits 4 and 5 is at most a third of bit 2's, so the
  directed cases reach a clip alone in the first and second product cycles
  only (the patched copy's ``tb/README.rst``),
- the equivalence check's reference is release 2.0's netlist patched by the
  same logic as the layout, so the function of the patch rests on the rtl
  check against the patched RTL and on the benches, not on the equivalence
  check,
- the clamp selects were found by simulating 4,096 vectors, which is no
  proof. The equivalence checks of the ECO's netlist prove the choice,
- the skid, output and marker registers are unscanned, so a stuck-at fault in
  them is not seen by scan test,
- the store's read net runs about 100 um from the store pin to module 030,
  where the skid and output registers sit by the pins, as bit 53's does.
