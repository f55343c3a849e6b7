.. ---------------------------------------------------------------------------
.. release_1_1.rst  Release 1.1 on the kit's macro abstracts
.. ---------------------------------------------------------------------------

=============
Release 1.1
=============

1 Change
========

Release 1.1 routes the two prior stores ``u_prior_mean`` and
``u_prior_prec`` on the kit's own fakeregfile_128x64 abstract. Release 1.0
read a copy with its supply stripes started 48 nm further in. The cause of
the faults that had kept the copy, and the runs that judged the kit's view,
are in *Kit's macro abstract*. The RTL, the constraints and the limits are
those of release 1.0. The layout changes are:

- the flow and sign-off read every macro abstract from the kit, and the V4
  blockage hook (``MACRO_PIN_CUT_BLOCKAGES``) is on by default. It places 262
  blockages at the two fakeregfile_128x64 instances,
- the layout stamp covers the technology, cell and macro abstracts and
  clears ``1_synth.*`` with the later stages,
- the feed points of the sign-off configuration were written again by
  ``make power-sources`` from the final layout. The worst offsets moved from
  49, 18 um (VDD) and 24, 43 um (VSS) to 49, 17 um and 24, 42 um,
- ``make ir-alignments`` also runs the VDD offset of release 1.0, 49, 18 um.

2 Runs
======

Recorded run
------------

The build folder of the working copy was rebuilt from synthesis with the
settings of commit 597be55, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran there. It ended in::

    PASS  routing      5 of 5 items passed, 1429 s
    PASS  macros      19 of 19 items passed, 768 s
    PASS  ir           2 of 2 items passed, 1236 s
    SIGNOFF PASS benxi_epd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``, committed as 597be55. Two earlier attempts
did not finish: the first was stopped before sign-off, once the committed feed
points were found out of date against the final layout, and the second was
stopped by the kernel's out-of-memory killer while three drop runs and a
routing check ran beside it. The run was then made alone.

Release run
-----------

Commit 597be55 was cloned into an empty folder with an empty ``build/``, and
the following commands ran there with 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff THREADS=8

The whole sign-off run took about 25 minutes after the layout, and ended
in::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record      20 of 20 items passed, 0 s
    SIGNOFF PASS benxi_epd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the recorded run to the last digit. The own checks
passed in the same target::

    COMPLIANCE PASS  8 stages
    FLOORPLAN PASS (0 failed)
    latest insertion with late derate 328.5 ps (at most 350)
    CLOCK PASS
    SCAN SHIFT PASS  9 chains, 18918 flops
    RESET X PASS  gram_tready, llr_tvalid, llr_tlast, ring_out_valid, ring_out_first known for 512 clk cycles

The bad cases of the scan shift and the reset simulation failed as expected
first. ``doc/compliance.rst``, the tables in ``doc/tables/`` (``make tables
TABLE_RUN="Release 1.1"``) and the layout picture (``make image``) come from
this build.

3 Results
=========

The following table gives the figures of release 1.0 (*Release 1.0*) and
release 1.1. Slack, drop, power and port skew are sign-off's, insertion and
spread are the project's clock check on the flow's final report.

==================================  ==================  ==================
Figure                              Release 1.0         Release 1.1
==================================  ==================  ==================
fakeregfile_128x64 abstract         copy, stripes       kit's, 262 V4
                                    96 nm in            blockages
Sign-off routing markers            0                   0
Setup at SS, func                   +27.0 ps            +27.0 ps
Hold at SS, func and shift          +26.2 ps            +26.2 ps
Hold at FF, func and shift          +9.0 ps             +9.0 ps
Static drop at sign-off offsets     2.15% VDD,          2.26% VDD,
                                    1.95% VSS           2.08% VSS
clk insertion, own clock check      328.4 ps            328.5 ps
clk spread at SS, own clock check   54.8 ps             54.8 ps
Port registers against the mean     17.4 ps             17.5 ps
Power on the workload               123.1 mW            123.1 mW
Die                                 44,088 um2          44,088 um2
Banned cells, eight stages          none                none
Equivalence with the RTL            proved              proved
Placed standard cells               127,347             127,349
SLVT share                          15.95%              15.95%
Hold buffers added by the ECO       17                  19
==================================  ==================  ==================

Setup and hold meet the release's aims of +10 ps and +3 ps. The drop rose by
about 0.1 point on each rail. The offsets now chosen are 1 um from those of
release 1.0. The VDD offset of release 1.0 gives 2.15% on this layout, as on
the old one, so for VDD the rise comes from the new offset, not from the
kit's longer stripes. The VSS offset of release 1.0, 24, 43 um, was not run
on this layout.

The drop at the other offsets was computed by ``make ir-alignments
THREADS=3`` on the database of the recorded run, one alignment a folder:

==================  =========  ==========  =========  ==========
VDD array offset    VDD pads   VDD drop    VSS pads   VSS drop
(um)
==================  =========  ==========  =========  ==========
49, 17 (VDD) and    15         2.26%       15         2.08%
24, 42 (VSS)
49, 18              15         2.15%       15         1.51%
14, 4               24         1.43%       15         1.65%
0, 0                24         1.53%       15         1.85%
25, 25              15         1.93%       24         1.52%
==================  =========  ==========  =========  ==========

The first row is the sign-off configuration. Every other alignment stays below
it on both rails, and every one is under 3%. The workload power was 123.1 mW
in each.

4 Hand-off views
================

``make handoff`` wrote the views under ``build/handoff/`` and read each one
back:

===================  ===========  ===================================================
View                 Size         Read back
===================  ===========  ===================================================
GDS                  187.2 MB     top cell benxi_epd, 264.222 x 166.860 um, 276 pin
                                  labels on M4, M5 and M9 as in the abstract
LEF abstract         47 KB        274 signal pins on the edge, VDD and VSS on M9,
                                  obstructions on M1 to M9 and the implant layers
Liberty SS and FF    736, 739 KB  the 274 ports, 262 timed against clk or ring_clk
Netlist              27.3 MB      linked on the kit's Liberty
Physical netlist     41.1 MB      279,463 instances, 152,104 fill, tap or decap
SPEF SS and FF       152.8 MB     every loaded net annotated
SDC func and shift   129 KB each  every register clocked, func setup +21.2 ps and
                                  hold +9.3 ps in OpenSTA
===================  ===========  ===================================================

5 Not checked
=============

Antenna is not applicable, because the kit has no antenna rules, LVS traced
the metal to the cells' pins without device extraction, and the macros have
typical timing views only. The drop was computed at the six offsets above, not
at every one, and current density was not judged. The timing models leave out
the exceptions given with ``-through`` or ``-to``, and the two SPEF files are
the same, because the kit has one set of RC rules. The commits after 597be55
change the documents and a Makefile comment only.
