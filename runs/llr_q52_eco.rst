.. ---------------------------------------------------------------------------
.. llr_q52_eco.rst  Release 1.2, the Q5.2 LLR ECO
.. ---------------------------------------------------------------------------

================
LLR Q5.2 ECO
================

1 Request
=========

The channel decoder across the cluster takes its input LLRs in Q5.2, so each
of the six LLR fields of ``llr_tdata`` changes from Q6.1 to Q5.2::

    llr = max(min(rnd(diff g, 19), 127), -127)

The field positions and widths, the sign convention, the zero fields of QPSK
and 16-QAM, the other fields of the beat, ``llr_tuser``, the stream protocol,
the latency and the throughput stay as released. The change was asked for as
an ECO on release 1.1: the RTL, the constraints, the flow scripts and the
sign-off configuration of release 1.1 stay as they are, so that ``make``
still builds release 1.1's routed database, and the ECO is a script on that
database.

The released layout holds no spare cells, so the ECO places new cells in the
rows and routes them on every layer. It is an all-layer ECO, and it changes
the base layers near the LLR unit.

2 Method
========

``eco/llr_q52.patch`` changes the LLR unit's rounding (bit 19 in place of bit
20, a 24-bit rounded value), the reference model, the float comparison, the
unit and top-level benches' expectations, the vector sets and the bad cases
built from LLR values, and adds 749 directed cases of the format
(``tests/cases/llr_format_edges.hex``). ``make llr-q52-source`` copies the
sources to ``build/llr_q52/source`` and applies it with no fuzz, and
``eco/copy_design.py`` writes the copy's design description, whose bench runs
read the copy's vectors. The ECO then runs as make stages after release
1.1's final stage:

1. ``llr-q52-synth`` synthesizes the copy's RTL with ``tools/synth.tcl``, the
   release's synthesis script.
2. ``llr-q52-cone`` (``eco/cone.py``) compares the release's synthesized
   netlist with the new one at every register, clock gate and macro input and
   every output port, with the outputs of registers, macros and ports as
   inputs. Random words with lanes of differing density find the inputs that
   differ. A combinational proof (ABC ``cec``) then shows every other input
   equal, first all inputs that share no logic with a differing one, in one
   proof, and then those that do, one proof each until none differs. The
   fan-in cones of the differing inputs in the new netlist make the cone file.
3. ``llr-q52-eco`` runs ``eco/functional_eco.tcl`` on release 1.1's
   ``eco/6_final.odb``: it creates the cone's cells and nets, moves each
   changed register input to its new net (register names match, gate and net
   names do not), and removes every logic cell whose outputs then drive
   nothing. Each new cell starts at the mean place of the cells it connects
   to, and the detailed placer legalises the new cells with every other cell
   locked. The wires of every net whose pins changed are destroyed inside an
   incremental global route, and the detailed router routes them. Where the
   extracted figures show an endpoint under the +10 ps setup or +3 ps hold
   margin, or a broken limit, the release's repair runs with every cell
   outside the new cones dont-touch and buffer removal off, and the changed
   nets are routed again. Fill and global connection follow.
4. ``llr-q52`` runs the stock final report and the GDS merge on the ECO's
   database, in the flow variant ``llr_q52``.

``make llr-q52-frozen`` writes the start cells that the ECO removed into the
``except`` list of ``signoff/benxi_epd_llr_q52.toml``.

3 Cone found
============

``eco/cone.py`` compared 39,141 inputs and proved 39,093 of them equal in 25
proofs (``build/llr_q52/cone.log``)::

    compared        39141 register, clock gate and macro inputs and output ports, 4096 random words
    proved          39093 inputs equal in 25 proofs
    changed inputs  48 on 48 registers
    cone cells      398 in the new netlist, 369 in the old one

The 48 changed inputs are the D inputs of the three beat registers
``u_llr.beat_pair[0..2][15:0]``, the LLRs of the real and imaginary
dimension of each bit position. No other register, no clock gate, no macro
input and no output port changed, as section 13 of the plan foresaw. In the
release's final database the fan-in of these inputs holds 479 cells. 325 of
them drive only these inputs and were removed. The others also feed the LLR
store's write data or other registers and stay.

4 ECO size and routing
======================

The stage report (``5_5_functional_eco.rpt`` of the flow variant
``llr_q52``) gives, at both corners with extracted parasitics::

                   slow setup    slow hold   fast setup    fast hold    setup <10      hold <3
      before             21.1         28.0        271.0          9.3            0            0
      routed            -56.7         28.0        271.4         10.4           23            0
      repaired           15.6         28.0        271.4         10.4            0            0

    Registers reconnected                    48
    Cells added                             402
    Cells removed                           325
    Cells resized                             0
    Cells moved                               0
    Nets touched                            646
    Nets rerouted                           646
    Router violations after the route         0

The copied cone comes at the sizes and threshold voltages that synthesis
chose, while the release's cone had been resized by the flow's repair. After
the first route 23 endpoints of the beat registers were under the +10 ps
setup margin, the worst at -56.7 ps. The repair therefore ran, on the new
cells alone: it resized 33 of them (9 to a larger drive, 24 to SLVT) and
added 4 hold buffers, and the changed nets were routed again. The 402 added
cells are the 398 cells of the cone and those 4 buffers. No start cell was
resized or moved.

The router touched 646 nets: the new cones' nets and the nets whose loads
changed, among them the outputs of the product registers, which lost the old
cone's loads and gained the new cone's. The frozen check of
sign-off counts 994 rerouted nets, since it also counts the neighbouring nets
whose wires the detailed router changed. The router ended with no violation.

5 Sign-off
==========

Judging run
-----------

Before the whole run, ``signoff run signoff/benxi_epd_llr_q52.toml --only
frozen,equiv,rtl,routing,slack`` ran on the ECO's database and passed every
check::

    PASS  equiv        6 of 6 items passed, 324 s
    PASS  slack        36 of 36 items passed, 383 s
    PASS  frozen       7 of 7 items passed, 396 s
    PASS  routing      5 of 5 items passed, 944 s
    PASS  rtl          7 of 7 items passed, 1298 s
    figures: cells_added=402 cells_removed=325 cells_resized=0 cells_moved=0 nets_rerouted=994

The equivalence check proved all 18,923 registers' next states, the 101
outputs and the 1,167 macro inputs of the ECO's final netlist equal to the
patched synthesized netlist.
The rtl check, against the copy's RTL, proved 16,902 of 18,938 registers'
next states, one fewer than release 1.1's whole run (16,903), and found no
difference in 64 random runs of 20,000 cycles, on which the rest rests.

Whole run
---------

The ECO was built again with the committed scripts (its final DEF equal to
the judged one), and ``signoff run signoff/benxi_epd_llr_q52.toml -j 8
--record`` ran on it in the working build. It wrote the configuration's rows
of ``runs/signoff.csv``, committed as a90da6e, and ended in::

    PASS  frozen       7 of 7 items passed, 528 s
    PASS  ir           2 of 2 items passed, 1677 s
    PASS  mutants      2 of 2 items passed, 2042 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 166 s
    SIGNOFF PASS benxi_epd_llr_q52: 30 passed; not applicable: antenna, rebuilt, levels, record

The bench passed all 12 runs on the patched copy, and the fault, release
1.1's rounding put back into the copy's LLR unit, failed it. Coverage was
99.4% of lines and 99.2% of branches, and the mutants 28 of 30 and 17 of 20,
with the five survivors of release 1.1 and no new one. Of the goals, setup at
SS is +27.0 ps in func and +907.7 ps in shift, hold at FF +10.2 ps in both
modes, and the frozen figures are 402 cells added, 325 removed, none resized
or moved and 994 nets rerouted. The static drop is 2.26% on VDD and 2.08% on
VSS at the sign-off offsets, at ``u_cavity_var`` as in release 1.1.

The own checks ran on the ECO's files with the variables of
``LLR_Q52_CHECK``::

    COMPLIANCE PASS  (patched synthesized netlist and the ECO's final DEF, SLVT 15.97%)
    FLOORPLAN PASS (0 failed)
    latest insertion with late derate 328.5 ps (at most 350)
    CLOCK PASS
    SCAN SHIFT PASS  9 chains, 18918 flops
    RESET X PASS  gram_tready, llr_tvalid, llr_tlast, ring_out_valid, ring_out_first known for 512 clk cycles

The scan shift ran on the ECO's final netlist, so the 48 reconnected beat
registers were shifted through their chains, and the reset simulation on the
patched synthesized and the ECO's final netlists. The bad cases of both
simulations failed first.

Patched copy
------------

In ``build/llr_q52/source`` the LLR unit bench and its directed format cases
(``make -C tb/unit/llr regress selftest``), the accuracy check
(``python3 model/compare_float.py --count 1000 --threads 4 --check``, 0 of 21
points missed) and the vector check (``model/check_vectors.py --fresh``) ran
and passed. The bad cases failed as built: the unit bench on
``llr_bad_vectors.hex`` and the corrupted confident set on the single beat 37,
each on one LLR. In a scratch copy of the patched sources with release
1.1's LLR unit, ``signoff run --only design,bench`` failed all 12 top-level
runs on LLR mismatches, and release 1.1's vectors on the patched RTL failed
them too. The exact negative half step of the rounding is reached by the unit
bench's directed cases only, since no vector of the top-level sets lands on
it.

6 Release run
=============

Commit 467600f was cloned into an empty folder with an empty ``build/``, and
the following commands ran there::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff THREADS=4 FINAL_ODB=build/flow/results/asap7/benxi_epd/llr_q52/6_final.odb

The hand-off ran beside the second whole run, on cores that the release run
left free. Without ``FINAL_ODB`` it stopped at once: its default took release
1.2's folder from a variable of the ECO's make include, which is read after
the hand-off rules, so the prerequisite was ``/6_final.gds``. Commit 8d61615
names the folder in the Makefile itself.

The clone sat outside the project's own folder, so the lock check of both
whole runs found no lock to compare and was not applicable. It passed in the
recorded run. The whole run of release 1.1 ended in::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record      20 of 20 items passed, 0 s
    SIGNOFF PASS benxi_epd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the figures of run *Release 1.1* (setup +27.0 ps, hold +9.0 ps, drop
2.26% VDD and 2.08% VSS, 123.1 mW), and the whole run of the ECO's
configuration in::

    PASS  frozen       7 of 7 items passed, 535 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 136 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS benxi_epd_llr_q52: 30 passed; not applicable: lock, antenna, rebuilt, levels

with the recorded run's figures to the last digit: setup +27.0 ps, hold
+10.2 ps, drop 2.26% VDD and 2.08% VSS, 123.1 mW, port skew 17.6 ps, 127,426
cells, and 402 cells added, 325 removed and 994 nets rerouted. The whole
``make signoff`` took 91 minutes. The own checks passed for both releases::

    COMPLIANCE PASS  11 stages
    FLOORPLAN PASS (0 failed)                      (release 1.1 and release 1.2)
    CLOCK PASS                                     (328.5 ps, release 1.1 and release 1.2)
    SCAN SHIFT PASS  9 chains, 18918 flops         (release 1.1 placed and final, release 1.2 final)
    RESET X PASS                                   (release 1.1 synthesized and placed,
                                                    release 1.2 synthesized and final)

and the drop at the four other alignments of ``make ir-alignments`` was:

========  ==========  ==========  ==========  ==========
VDD       Release     Release     Release     Release
offset    1.1 VDD     1.1 VSS     1.2 VDD     1.2 VSS
(um)
========  ==========  ==========  ==========  ==========
14, 4     1.43%       1.65%       1.43%       1.65%
0, 0      1.53%       1.85%       1.53%       1.85%
25, 25    1.93%       1.52%       1.93%       1.52%
49, 18    2.15%       1.51%       2.15%       1.51%
========  ==========  ==========  ==========  ==========

``make handoff`` wrote and read back every view of release 1.2::

    read back GDS: top cell benxi_epd, 264.222 x 166.860 um, 276 pin labels on M4, M5, M9 as in the abstract
    read back LEF: macro benxi_epd, 264.222 x 166.860 um, 274 signal pins on the edge, VDD and VSS on M9
    read back physical netlist: 279419 instances, 151983 of them fill, tap or decap, 276 ports as the abstract's pins
    read back benxi_epd_ss: the 274 ports of the netlist, 262 timed against clk or ring_clk
    read back benxi_epd_ff: the 274 ports of the netlist, 262 timed against clk or ring_clk
    read back benxi_epd_func.sdc: benxi_epd.v linked, parasitics of ss and ff on every loaded net
    read back benxi_epd_shift.sdc: benxi_epd.v linked, parasitics of ss and ff on every loaded net

``doc/compliance.rst``, the tables in ``doc/tables/`` (``make tables
TABLE_RUN="Release 1.2"``) and the layout picture (``make image``) come from
this build.

Two earlier release attempts did not finish. In the first, on commit
a90da6e, the drop alignments ran one after another and would have taken two
hours, so the run was stopped after 23 minutes. In the second, on commit
2a0dbd0, all eight alignments ran at once, and the kernel's out-of-memory
killer stopped one of them (``openroad exited with -9`` in its power step),
which failed the target before the whole runs. ``make signoff`` now runs the
alignments two at a time beside the two whole runs.

7 Before and after
==================

The following table compares the whole sign-off runs of release 1.1 (run
*Release 1.1*) and of the ECO (this run).

==================================  ==================  ==================
Figure                              Release 1.1         Release 1.2
==================================  ==================  ==================
LLR format                          Q6.1                Q5.2
Setup at SS, func and shift         +27.0, +907.7 ps    +27.0, +907.7 ps
Hold at SS, func and shift          +26.2 ps            +26.2 ps
Hold at FF, func and shift          +9.0 ps             +10.2 ps
Static drop at sign-off offsets     2.26% VDD,          2.26% VDD,
                                    2.08% VSS           2.08% VSS
Static drop at other offsets        at most 2.15% VDD,  at most 2.15% VDD,
                                    1.85% VSS (four     1.85% VSS (four
                                    offsets)            offsets)
clk insertion, own clock check      328.5 ps            328.5 ps
clk spread at SS, own clock check   54.8 ps             55.3 ps
Port registers against the mean     17.5 ps             17.6 ps
Power on the workload               123.1 mW            123.1 mW
Placed standard cells               127,349             127,426
SLVT share, final                   15.95%              15.97%
Standard-cell area                  19,131 um2          19,136 um2
Wire length                         838,177 um          839,299 um
Coverage, lines and branches        99.4%, 99.2%        99.4%, 99.2%
Mutants caught                      28/30, 17/20        28/30, 17/20
Sign-off checks passed              29                  30
==================================  ==================  ==================

The frozen check found the clock tree's cells, places and sinks unchanged.
The 0.5 ps rise of the spread at SS was not traced further.

8 Not checked
=============

- The exact negative half step of the rounding is reached only by the LLR
  unit bench's directed cases, not by a vector of the top-level sets.
- The cone search proves every unchanged input equal, but the new cells'
  first places are only a mean of their neighbours', and the routed setup of
  -56.7 ps before repair shows that the synthesized cone needs the repair.
- The patched copy's ``tb/README.rst`` still describes release 1.1's unit
  runs, without the directed format run.
