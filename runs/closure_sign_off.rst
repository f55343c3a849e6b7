.. ---------------------------------------------------------------------------
.. closure_sign_off.rst  Whole sign-off run after the closure work
.. ---------------------------------------------------------------------------

==================
Closure sign-off
==================

1 Build
=======

The block was built with ``make gds THREADS=8`` from commit f782b4e: the RTL
of commit 024f0e1, the grid of *Power grid* with the M5 straps over the
macros at 2.7 um, the chains in clock leaf order (*Hold, leaf order*), the
copy of the fakeregfile_128x64 abstract (*Kit's abstract*), the outline held
at its frozen size, and the ECO stage between routing and the final report
(*ECO stage*). The whole sign-off ran with
``signoff run signoff/benxi_epd.toml -j 8 --record`` and wrote
``runs/signoff.csv``. The project's own checks ran with ``make compliance
check-floorplan check-clock scan-sim reset-sim compliance-report``.

2 Failing runs before it
========================

A whole run on the database before the last three changes failed three
checks::

    FAIL  routing   fail rules/Metal_Spacing/M4: 34 ... VDD and _2557_ at 190.428 80.460 um ...
    FAIL  goals     fail die_area_um2: 44366 (at most 44090)
    FAIL  record    fail setup_slack_ns: 0.032069, recorded as 0.004279 (within 0.0189)

The routing faults were all at the pins of the two fakeregfile_128x64
macros, with the kit's abstract and the M5 straps over the macros at 1.35 um.
The die had grown because the outline script computed it from the reworked
RTL's larger netlist. The record differed because the slack had moved from
+4.3 to +32 ps. The fixes were to read the abstract copy again with the M5
straps at 2.7 um (commits f782b4e and 2ce25e1), to hold the core at its
frozen size (commit 45868b1), and to record the new figures.

3 Result
========

The run ends in SIGNOFF PASS::

    PASS  slack        36 of 36    setup +27.0 ps (SS), hold +9.0 ps (FF), both modes
    PASS  clocks       16 of 16    port skew 17.4 ps (at most 47.2)
    PASS  ir            2 of  2    drop/VDD 2.1516 %, drop/VSS 1.9467 % (at most 3), at u_cavity_var
    PASS  routing       5 of  5    0 violations, 0 opens, 0 shorts
    PASS  drc           3 of  3
    PASS  mutants       2 of  2    28 of 30 and 17 of 20 caught
    PASS  goals         2 of  2    768 lane-cycles, die 44,088 um2
    SIGNOFF PASS benxi_epd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the main figures with *First sign-off*.

==============================  ==============  ================
Figure                          First sign-off  Closure sign-off
==============================  ==============  ================
Setup slack, SS                 +4.3 ps         +27.0 ps
Hold slack, FF                  +1.7 ps         +9.0 ps
Static drop, VDD                7.41%           2.15%
Static drop, VSS                12.2%           1.95%
Latest clk insertion (flow)     337.8 ps        328.4 ps
clk skew, SS (flow)             74.0 ps         54.8 ps
Port-register skew              18.0 ps         17.4 ps
Power on the workload           122.7 mW        123.1 mW
Placed standard cells           130,106         127,347
SLVT share                      17.5%           15.95%
BUFx2 in the final netlist      5,346           2,495
Die area                        44,088 um2      44,088 um2
Verdict                         FAIL (ir)       PASS
==============================  ==============  ================

The own checks passed: compliance on every stage (no banned instance, SLVT
15.95% final), the floorplan check, the clock check (latest insertion
328.4 ps with the late derate), the scan shift on the placed and final
netlists through all nine chains, and the four-state reset simulation.

The following pictures give the static drop of each rail in 1.08 um bins,
drawn by ``scripts/drop_map.py`` from this run's voltage tables, red at the
21 mV limit.

.. image:: images/closure_sign_off_vdd_drop.png

.. image:: images/closure_sign_off_vss_drop.png

4 Not checked
=============

Antenna is not applicable, because the kit has no antenna rules, and LVS
traced the metal to the cells' pins without device extraction. The macros
have typical timing views only, so every figure on a macro path is an
estimate. The drc check ran the deck on 92 of the die's 459 windows, as it
does by default. The rtl check proved 56,005 of 58,046 compare points and
took the other 2,041, at the read address of ``u_prior_prec``, from 20,000
random cycles.
