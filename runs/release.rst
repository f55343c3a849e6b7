.. ---------------------------------------------------------------------------
.. release.rst  Release 1.0 run from a clean checkout
.. ---------------------------------------------------------------------------

=============
Release 1.0
=============

1 Run
=====

Commit 22d69ec was cloned into an empty folder with an empty ``build/``, and
the following commands ran there with 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff THREADS=8

``make signoff`` synthesized the RTL, ran the layout flow through the ECO
stage to GDS, ran the project's own checks and then
``signoff run signoff/benxi_epd.toml -j 8 --release``. The whole run took
about 45 minutes, and ``make handoff`` about 10 more. A first release run on
commit 4dc706b also passed sign-off, but its hand-off target copied a path
file in place of the GDS, so the GDS read-back failed. Commit 22d69ec mends
the copy, and the release was run again from a new clone.

2 Result
========

The release run ends in SIGNOFF PASS, with the release bars and the lock
compared with the locked limits::

    PASS  goals        2 of 2    768 lane-cycles, die 44,088 um2
    PASS  record      20 of 20   figures within 2% of runs/signoff.csv
    SIGNOFF PASS benxi_epd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of *Closure sign-off* to the last digit: setup
+27.0 ps at SS, hold +9.0 ps at FF, static drop 2.15% on VDD and 1.95% on
VSS, 123.1 mW, 127,347 placed standard cells. The own checks passed in the
same target::

    COMPLIANCE PASS  8 stages
    FLOORPLAN PASS (0 failed)
    latest insertion with late derate 328.4 ps (at most 350)
    CLOCK PASS
    SCAN SHIFT PASS  9 chains, 18918 flops
    RESET X PASS  gram_tready, llr_tvalid, llr_tlast, ring_out_valid, ring_out_first known for 512 clk cycles

Each bad case failed as expected before its check passed (``failed as
expected`` in the log for the scan shift and the reset simulation).
``doc/compliance.rst`` is the table that this run wrote.

3 Hand-off views
================

The following table gives the views that ``make handoff`` wrote under
``build/handoff/`` and what their read-back found.

===================  ===========  ===================================================
View                 Size         Read back
===================  ===========  ===================================================
GDS                  187.2 MB     top cell benxi_epd, 264.222 x 166.860 um, 276 pin
                                  labels on M4, M5 and M9 as in the abstract
LEF abstract         47 KB        274 signal pins on the edge, VDD and VSS on M9,
                                  obstructions on M1 to M9 and the implant layers
Liberty SS and FF    736, 739 KB  the 274 ports, 262 timed against clk or ring_clk
Netlist              27.3 MB      linked on the kit's Liberty
Physical netlist     41.1 MB      279,459 instances, 152,102 fill, tap or decap
SPEF SS and FF       152.8 MB     every loaded net annotated
SDC func and shift   129 KB each  every register clocked, func setup +21.2 ps and
                                  hold +9.3 ps in OpenSTA
===================  ===========  ===================================================

4 Not checked
=============

Antenna is not applicable, because the kit has no antenna rules, LVS traced
the metal to the cells' pins without device extraction, and the macros have
typical timing views only. The layout reads the copy of the
fakeregfile_128x64 abstract (*Kit's abstract*), which the macro's owner must
confirm. The timing models leave out the exceptions given with ``-through``
or ``-to``, and the two SPEF files are the same, because the kit has one set
of RC rules.
