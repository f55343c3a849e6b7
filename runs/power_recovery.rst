.. ---------------------------------------------------------------------------
.. power_recovery.rst  Release 3.0, fine clock gating and its layout
.. ---------------------------------------------------------------------------

================
Power recovery
================

1 Change
========

Release 3.0 lowers the standard-cell power of the slice on the locked
workload by fine clock gating, at the same function, throughput, latency,
clock, outline, pins and locked limits. One ``epd_clock_gate`` clocks each
register group of at least 8 flops that are written together with a write
duty under one half, in place of the hold multiplexer that synthesis built
for it (*Benxi-EPD block specification*, sections 3.3 to 3.11). Release 2.1's
clip marker is in the RTL, so its three registers are scanned. The target is
the standard-cell power, ``power_mw - macro_power_mw``, at most 85% of
release 2.1's in the same window, and macro power is reported beside it.

The following runs are recorded here. The layout runs used 8 threads.

==========================  ==========================================================  ===========
Run                         Build                                                       Commit
==========================  ==========================================================  ===========
Power baseline              release 2.1's database, sign-off's power check with the     f906f6b
                            locked limits
Gate duty                   ``make gate-duty``, the workload on the gated RTL with a    b1520a5
                            monitor on every gate
Working build               the gated RTL to GDS and the sign-off runs of the working   33accaf
                            build, with the own checks
Release 3.0                 ``make signoff`` and ``make handoff`` on a clean clone      a8d989e
Release 3.0 again           the same, with the shift power and the final netlist's      2c75862
                            reset simulation in the Makefile
==========================  ==========================================================  ===========

2 Baseline
==========

The baseline is release 2.1's database (commit f906f6b) measured by
``signoff run signoff/benxi_epd_llr_clip.toml --only power`` with the locked
limits, which count activity from 3,045.9 to 24,289.8 ns of the 28,450 ns
workload run, the steady interval of the bench's throughput figure. It gave
124.49 mW: macros 73.03 mW and standard cells 51.46 mW, so the target is at
most 43.7 mW. The whole run had given 122.53 mW. The following table gives
the baseline by unit and class from the power check's instance table
(``make power-table``). Its macro figure is Liberty's alone, 47.03 mW, and
sign-off adds the fixed figure per macro of its limits, 26 mW.

.. include:: ../doc/tables/power_release_2_1.rst

Registers drew 25.39 mW, half of the standard-cell power, and the clock tree
10.81 mW. The three lanes held 3,524 flops each behind their unit gates,
which stay open on the workload, and the ingress, LLR unit and scheduler
5,304 ungated flops.

3 Gated groups
==============

The groups were chosen from the baseline table and the register tables of
the specification. The following table gives the gates of the final netlist
by unit, with the flops behind them and the enables' duty on the workload
window from run Gate duty (``build/gate_duty/duty.tsv``). The mean is
weighted by flops.

======================  =====  ======  ============  ============
Unit                    Gates  Flops   Mean duty     Duty range
======================  =====  ======  ============  ============
Lane, each of three     76     2,438   2.58%         0.4 to 10.9%
Ingress                 10     1,204   0.39%         0.4%
Scheduler               18     816     0.02%         0.0%
LLR unit                48     897     0.77%         0.0 to 3.1%
Inversion array         6      466     7.68%         1.9 to 9.4%
Fine gates              310    10,697  2.2%
Lane unit gates         3      3,366   100%
Cavity unit gate        1      1,167   71.7%
Moment unit gate        1      1,254   50.9%
Damping unit gate       1      626     35.2%
Unit gates              6      6,413   78.9%
======================  =====  ======  ============  ============

The final netlist holds 19,043 flops: 10,697 behind fine gates, 6,413 behind
unit gates, 1,839 on the ungated clk and 94 on ring_clk. The lanes' unit
gates stay open through the workload, as the plan expected. The flops behind
them are the job state, the program fetch, the pipeline stages and the
staging entries, which are written on most cycles.

Every fine enable is its group's write condition with no unit term. Six of
them take a handshake through another unit: the lane's ``u_gate_load`` from
``job_valid``, the LLR unit's ``u_gate_entry`` and ``u_gate_slot`` from
``reserve_valid``, and the array's ``u_gate_emit``, ``u_gate_result`` and
``u_gate_prior`` (specification, section 3.10). The rest are a register or
one level of decode. Where a write condition came from a deeper one, a new
register forms it a cycle ahead, and the following table lists those
registers from the specification, sections 3.5 and 3.6.

=====================  ========  ====  ==================================================
Register               Unit      Bits  Gates served
=====================  ========  ====  ==================================================
copy_write             lane      7     u_gate_t
gram_loaded_rows       lane      8     u_gate_t, u_gate_d, u_gate_gd, u_gate_pivot
gram_loaded_words      lane      4     u_gate_t, u_gate_d, u_gate_gd, u_gate_pivot
mf_loaded_rows         lane      8     u_gate_b
loads_complete         lane      1     u_gate_run
s2_sp_write            lane      1     u_gate_sp
s2_sm_write            lane      1     u_gate_sm
pivot_select           lane      8     u_gate_r
gram_beat_write        ingress   9     u_gate_gram_beat
=====================  ========  ====  ==================================================

No write data is delayed, so no latency, schedule or throughput changed: the
workload run gives 256 cycles a subcarrier at three lanes (768 lane-cycles),
and the latency assertion holds the array-to-prior-write path within 40
cycles in every bench run.

4 Power
=======

The following table gives the power of the final database of the working
build by unit and class, from sign-off's power check in the same window,
made by ``scripts/power_table.py`` with the duty of run Gate duty.

.. include:: ../doc/tables/power_release_3_0.rst

The standard cells draw 36.06 mW against 51.46 mW, 70.1% of the baseline and
7.6 mW under the target. Registers fell from 25.39 to 12.86 mW and the clock
tree from 10.81 to 7.47 mW, while the gates draw 0.28 mW and combinational
logic stays at 15.07 mW. Each lane fell from about 8.5 to 5.75 mW, the
ingress from 2.36 to 0.90 mW, the LLR unit from 2.25 to 1.16 mW and the
scheduler from 1.33 to 0.27 mW. Macro power from Liberty is 47.04 mW, as
before.

In shift mode, ``make shift-power`` on the final database of the release
run of commit a8d989e gives 10.92 mW of standard cells (registers 4.47 mW,
clock buffers 1.43 mW, gates 0.24 mW, combinational 4.46 mW, leakage
0.31 mW) over 400 cycles of a pseudo-random pattern shifted at 100 MHz after
the chains are full, and 42.52 mW with the macros' Liberty power and the
limits' figures. The same analysis of the func workload (``make
workload-power``, 2,560 cycles of the locked window) gives 35.82 mW of
standard cells, 0.7% under sign-off's 36.06 mW (*Benxi-EPD integration
notes*, section 5.3).

5 Clock tree
============

The following table compares the clock tree of release 2.1 with that of the
working build. Release 2.1's insertion and skew come from the clock check of
its release run, its gate figures from the project's clock check on its tree
stage, and release 3.0's from the project's clock check on the final
database.

====================================  ======================  ======================
Figure                                Release 2.1             Release 3.0
====================================  ======================  ======================
Clock gates                           6 unit                  310 fine, 6 unit
Clock buffers of the tree builder     598 and 8 at macros     1,288 and 10 at macros
Clock taps for the spares             none                    6 BUFx2
Sinks, behind a gate                  18,845, 13,619 (tree    18,965, 17,110
                                      stage)
Insertion, latest sink, late derate   338.5 ps                331.2 ps
Skew at SS, FF                        71.1 ps, 41.6 ps        73.2 ps, 39.2 ps
Port registers against the mean       7.1 ps                  -3.7 to +19.1 ps (359)
Gate pins at SS, midway min to max                            130.8 to 277.9 ps
Worst gate lead over its own sinks    144.5 ps (tree stage)   140.8 ps SS, 86.5 ps FF
====================================  ======================  ======================

Every gate output is a net of its own, so the tree builder made twice the
buffers, but the buffers drive less and the tree draws 7.47 mW against
10.81. The worst lead is that of a lane's unit gate
(``u_array.g_lane[1].u_lane.u_clock_gate``), whose pin is the capture point
of its enable path and not a sink.

6 Layout and overflow
=====================

The outline, the pins, the grid pitch and the clock entry are release 2.1's.
The following changes were made, each judged at global route on the gated
RTL before detailed routing.

==============================================  =======================================
Change                                          Overflowing edges at global route
==============================================  =======================================
Gated RTL on release 2.1's settings, density    165, lane 2 packed against
0.60                                            ``u_gram_bank0`` on M2 and M4
``u_prior_mean`` in R0, pins west; density      13 to 16, all on M6 over the west store
0.55; 1.8 um gap between stacked stores         column
(``STORE_STACK_GAP``)
M6 global-route adjustment 0.20 in place of     5
the platform's 0.25 (``fastroute.tcl``)
Clock taps after the tree (``clock_taps.tcl``)  8, final layout
at commit 33accaf
==============================================  =======================================

The floorplan check allows a gap under 2.27 um between stacked stores, which
holds no row. The six clock taps are BUFx2 on the nearest ungated leaf net
beside the modules 088, 089, 102, 105, 106 and 107, in the moment, cavity and
damping regions, which were 35.3 to 50.1 um from one.

The global route of the final layout ends with 8 overflowing edges, every
one with free tracks, all around the south-west corner of ``u_gram_bank0``
(x 114 to 126 um, y 52 to 72 um) on M2, M4 and M6::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

Detailed routing ends with 0 violations. The target of a global route with
no overflow is not met. The following changes were tried and not taken.

==============================================  =====================  ==============================
Attempt                                         Overflow               Why not taken
==============================================  =====================  ==============================
Region adjustment over the store columns        276 edges              more overflow
Gram channel widened to 28 um                   25 edges               more overflow
Placement density 0.50                          12 edges               fill estimate 107%
M6 adjustment 0.15                              3 edges                fill estimate 106%, moves
                                                                       the threshold only
All stores of the west column in R0             18 to 41 edges         more overflow
Partial placement blockage of 40% south of      3 edges, elsewhere     setup +10.2 ps at global
``u_gram_bank0``, 22 by 12 um                                          route, latest register clock
                                                                       356.1 ps, over 350
Partial placement blockage of 80%, 16 by 8 um   35 edges               more overflow
==============================================  =====================  ==============================

The M6 adjustment took away the edges over the west store column, and the
edges left lie at the south-west corner of ``u_gram_bank0``. There the
lanes' array nets and the roots of the three lane unit gates' clock trees
meet in a strip about 14 by 4 um, 7 to 10 um below the bank, and about 20
long nets from ``u_prior_mean`` and ``u_mf_store`` cross the bank's west edge
on M6. The two partial blockages were judged at global route with 7 threads on
the sources of commit 65999c2 and its synthesized netlist, with the blockage
added to the macro placement script for the trial only. Each moved the register clock
arrivals about 20 ps later, since the unit gates' roots moved out of the
strip, and the overflow count swung from 3 to 35 edges with the box, so
neither was taken.

The starting utilization at the frozen die is 48.9% (cells 16,713 um2 and
macros 3,966 um2 of the 259.90 by 162.54 um core), against release 2.1's
52.2%, because about 14,000 cells, the hold multiplexers, left the netlist.
The floorplan check reports it and judges it only from above at the frozen
core. The flow's final report gave setup +32.7 ps at SS and hold +8.2 ps at
FF before sign-off's extraction, and the ECO stage added 131 hold buffers.

.. image:: ../doc/images/layout.png

The picture is ``make image`` of the working build's final DEF.

7 Sign-off of the working build
===============================

The recorded run of the working build, ``signoff run signoff/benxi_epd.toml
-j 6 --record`` at commit e5c2595 (layout of commit 33accaf), ran every check
with the locked limits and wrote the rows of ``runs/signoff.csv`` (commit
a8d989e). It ended SIGNOFF OPEN: 28 checks passed, the mutant check stayed
open on its pending row, and frozen, antenna, rebuilt, levels and record had
nothing to judge. The following lines come from its log.

::

    PASS  slack        36 of 36 items passed, 731 s
    PASS  power        4 of 4 items passed, 1956 s
    PASS  ir           2 of 2 items passed, 2684 s
    PASS  gatesim      24 of 24 items passed, 2724 s
    PASS  drc          3 of 3 items passed, 3199 s
    OPEN  mutants      1 of 2 items passed, 3464 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 292 s
    figures: ... power_mw=109.09 ... setup_slack_ns=0.04022 hold_slack_ns=0.00833
             lane_cycles_per_subcarrier=768 standard_cell_power_mw=36.058
    SIGNOFF OPEN benxi_epd (not signed off): 28 passed; open: mutants

Setup is +40.2 ps at SS in func, and hold +8.3 ps at FF in both modes (+25.2
ps at SS). The drop is 2.17% on VDD and 1.95% on VSS at the sign-off offsets.
Sign-off's power is 109.09 mW, of which macros 73.04 mW, clock 7.76 mW,
sequential 12.91 mW, combinational 15.38 mW and leakage 1.67 mW (its own
classes, which count the clock gates and the macros' leakage otherwise than
the instance table does). The wire length is 855,939 um with 0 router
violations, and line and branch coverage are 99.5% and 99.1%.

The own checks of the working build passed on its final files: compliance
with no banned cell at any stage and 20.12% SLVT on the final DEF (23.92% on
the synthesized netlist), all 316 gates LVT; the floorplan check with the
spare reach at worst 30.8 um and the spare leaf reach at worst 29.4 um from
228 ungated leaf nets; the clock check of section 5; the scan shift through
the nine chains of the placed and final netlists (19,038 flops); and the
four-state reset simulation of the synthesized and placed netlists, with all
317 gated registers that have a reset known after reset. The scan shift
failed on its two bad cases (swapped scan inputs, and the cavity gate's test
enable tied low) and the reset simulation on its removed reset in the same
run. The bad cases of the other checks are run by ``make test-checks``.
The reset simulation was then run on the release run's final netlist
(commit a8d989e) with ``make reset-sim`` at commit 65999c2, whose default now
includes the final netlist: all 317 gated registers with a reset were known
after reset and the five control outputs stayed known for 512 cycles, and the
removed reset failed as before.

Sign-off's mutant check caught 24 of the 30 mutants drawn over all modules,
against 26 needed, and 16 of 20 in control logic, against 14. Mutants 21, 94
and 96 are proved by ``make mutant-proofs``, 13, 15, 22 and 103 are argued
equivalent, and 27, 28 and 93 are not caught (testbench notes, section 5.5).
Raising the patience of sign-off's own mutant proofs to 5 gave the same
verdicts, and a later run at patience 4 showed why: each proof runs on the
whole flattened design under a fixed CPU limit of 20 s and ends with an empty
log. A second search with 140 more random vector sets and an instrumented
copy of the bench found that 27 changes only the interval and that 28 needs
a tag wait of three cycles, against one at most in every run, so the locked
bench can catch at most 25 of this draw (testbench notes, section 5.5). The
bar over all modules is not met and stands in ``signoff/pending`` under a
``tool:`` reason. The release run on a clean clone of commit a8d989e
ended SIGNOFF FAIL on the mutant check alone (29 checks passed, record 21 of
21, same final DEF as the working build), and its hand-off views were all
read back. The release run on a clean clone of commit 2c75862 gave the same
final DEF, verdict and figures in 61 min, with every own check passing, the
reset simulation of the final netlist included, and its hand-off views read
back in 7 min.

8 What failed on the way
========================

- The global route has 8 overflowing edges, not none, after the attempts of
  section 6.
- The mutant check over all modules stays at 24 of 30 against 26 (section 7).
- Before commit 2974f83 the gated entry, slot, pair and response words of the
  LLR unit and the array were elements of arrays written under several gated
  clocks. They read as six multi-clock memory cells, which stopped sign-off's
  mutant equivalence proofs. They are now registers of their own generate
  blocks, and the bench passed 16 of 16.
- The flow's final report looked for the LLR beat registers as
  ``u_llr.beat_pair*`` and stopped with no register found, since the fine
  gates put them under ``u_llr.g_pair*``. Commit 92752a2 takes the new
  pattern.

9 Before and after
==================

The following table compares release 3.0's working build with release 2.1.
Release 2.1's figures come from its release run and run *LLR clip marker
ECO*, its power from run Power baseline in the locked window.

==================================  ======================  ======================
Figure                              Release 2.1             Release 3.0
==================================  ======================  ======================
Standard-cell power, locked window  51.46 mW                36.06 mW
Registers                           25.39 mW                12.86 mW
Clock buffers                       10.81 mW                7.47 mW
Clock gates                         0.05 mW                 0.28 mW
Combinational                       14.84 mW                15.07 mW
Leakage of the standard cells       0.36 mW                 0.38 mW
Lanes, three                        25.63 mW                17.25 mW
Ingress                             2.36 mW                 0.90 mW
LLR unit                            2.25 mW                 1.16 mW
Scheduler                           1.33 mW                 0.27 mW
Inversion array                     0.73 mW                 0.19 mW
Moment, cavity, damping             5.44 mW                 5.29 mW
Macro power, Liberty alone          47.03 mW                47.04 mW
Macro power with the limits' 26 mW  73.03 mW                73.04 mW
Registers of the function           18,926                  19,043
Clock gates                         6 unit                  310 fine, 6 unit
Function cells                      125,810 and 14 spares   113,692
Spare cells                         3,028 unused in 117     2,886 in 111 modules
                                    modules
Standard-cell area                  19,343 um2              18,298 um2
Starting utilization, frozen die    52.2%                   48.9%
Utilization after routing, core     50.5%                   47.8%
less the macros
SLVT share                          18.28%                  20.12%
Wire length                         847,730 um              855,939 um
Global-route overflow               12 edges (release 2.0)  8 edges
Setup at SS, func                   +26.2 ps                +40.2 ps
Hold at FF                          +8.6 ps                 +8.3 ps
Static drop at sign-off offsets     2.26% VDD, 2.08% VSS    2.17% VDD, 1.95% VSS
clk insertion, own clock check      338.5 ps                331.2 ps
clk skew at SS, own clock check     71.1 ps                 73.2 ps
Port registers against the mean     7.1 ps                  19.1 ps
Clock buffers of the tree           606                     1,298 and 6 taps
==================================  ======================  ======================

Release 3.0's standard-cell figures come from the power instance table
(section 4), and its macro power adds the limits' fixed 26 mW to Liberty's
figure, as sign-off does. Its timing, drop and wire length come from the
recorded run of section 7. Area and cells leave out fill, tap and decap
cells.

10 Not checked and open
=======================

The following was not checked or stays open:

- the global route ends with 8 overflowing edges (section 6),
- the mutant check over all modules misses its bar (section 7), and
- shift mode power was measured without capture cycles or test patterns,
  and with the macros' Liberty, which charges a macro whatever its enable.
