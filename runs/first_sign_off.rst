.. ---------------------------------------------------------------------------
.. first_sign_off.rst  First whole sign-off runs on the routed database
.. ---------------------------------------------------------------------------

================
First sign-off
================

1 Runs
======

The routed database of *First route* (RTL of commit af04630, flow of commit
e857a85) was judged by ``signoff run signoff/benxi_epd.toml -j 8`` in both
modes. The first run took 28 minutes at 16.8 GB. The second, from commit
ed325e4 with ``--record``, wrote ``runs/signoff.csv``.

2 First run
===========

Every check passed its own items except two, and 17 more failed only because
their rows in ``signoff/pending`` covered nothing any longer::

    fail pending/*: nothing fails under the pending row benxi_epd:gatesim: remove the row
    fail constant_output: 10 constant outputs not listed under [[allow]] what = "constant_output":
         llr_tdata[54], llr_tdata[55], ...
    error drop/VDD: power.sources: ['M9', 6.16, 171.151] lies on no wire of VDD

The ten outputs are the reserved bits of the LLR beat, which the interface
specification fixes at 0, so they are listed under ``[[allow]]``. The feed
points had been written for the outline of *First placement*, and were
written again from the final DEF. The rows of the checks that pass were
removed.

3 Second run
============

The second run ends in SIGNOFF FAIL with 27 checks passed and one failed::

    FAIL  ir   0 of 2 items passed
          fail drop/VDD: 7.4106 % (at most 3), 51.9 mV at u_cavity_var.g_macro.u_macro (227.146, 150.576)
          fail drop/VSS: 12.2 % (at most 3), 85.4 mV at u_cavity_var.g_macro.u_macro (227.146, 150.576)
    PASS  slack        36 of 36    setup +4.3 ps (SS), hold +1.7 ps (FF)
    PASS  clocks       16 of 16    port skew 18.0 ps (at most 47.2)
    PASS  routing       5 of  5    0 violations, 0 opens, 0 shorts
    PASS  drc           3 of  3
    PASS  lvs           7 of  7
    PASS  gatesim      24 of 24    synthesized and final netlists, 4 starts each
    PASS  mutants       2 of  2    26 of 30 and 17 of 20 caught
    PASS  coverage      3 of  3    99.4% of lines, 99.3% of branches
    PASS  goals         1 of  1    768 lane-cycles a subcarrier (at most 800)

Antenna is not applicable, because the kit has no antenna rules, and ASAP7
has no LVS deck, so lvs traced the metal to the cells' pins without device
extraction. The macros have typical timing views only, so every figure on a
macro path is an estimate.

The following table gives the main figures.

==========================  ===============
Figure                      Value
==========================  ===============
Setup slack, SS             +4.3 ps
Hold slack, FF              +1.7 ps
Power on the workload, TT   122.7 mW
Die                         264.2 x 166.9 um
Standard-cell area          19,289 um2
Wire length                 843,727 um
Static drop, VDD            7.41%
Static drop, VSS            12.2%
==========================  ===============

4 Diagnosis of the drop
=======================

The worst pins lie in the north-east, beside ``u_cavity_var`` at the top of the
east two-port column, where the column meets the core's north edge. The
nearest VSS feed point is at (243.7, 158.2) um, and the rows along the north
edge between the two columns read 80 mV. The block draws 122.7 mW over
0.044 mm2, 2.8 W/mm2 against the 2 W/mm2 of the plan, because it is 2.6 times
the planned size at the same bump pitch. The next run needs wider or denser
M8 and M9 straps and macro straps in the east-middle band. It stands in
``signoff/pending`` with its figure.

5 Unchecked
===========

The project's checks were run on the same build by ``make scan-sim reset-sim
check-clock``: the scan shift passed all nine chains (18,766 flip-flops) of the
placed netlist, the four-state reset simulation found every control output
known for 512 cycles on the synthesized and placed netlists, and the clock
check passed on the final report. Each failed on its bad input. The scan
shift was not run on the final netlist, whose hold buffers it would also
cover. The
hand-off views other than the GDS, the final netlist and the SPEF were not
built.
