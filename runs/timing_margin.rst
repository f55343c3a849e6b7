.. ---------------------------------------------------------------------------
.. timing_margin.rst  Damping and moment rework after the freeze
.. ---------------------------------------------------------------------------

===============
Timing margin
===============

1 Cause
=======

At every stage of *First route* the worst setup path ran from the read data
of ``u_post_var`` through about 27 logic levels into ``u_damping.held_gd_re``,
and the next from ``u_moment.stage3_weight`` to ``u_moment.stage4_a1``. The
placed report of the frozen RTL (commit af04630) read::

    Startpoint: u_post_var.g_macro.u_macro
    Endpoint: u_damping.held_gd_re[20]$_DFFE_PP_
                                 -49.0   slack (VIOLATED)

The routed design met timing with +4.3 ps at sign-off only after repair had
sized these paths up, which left no room for a grid or ECO change.

2 Change
========

Commit 024f0e1 registers the post-store read data in the damping unit and
moves the cap shift one step later, carries the modulation with the layer
through the cavity's front, next and back registers, and lets the moment unit
decode its operand signs and modulation class one stage early and leave A1
and A2 as two part sums. The array-to-prior-write latency measured in the
workload run stays at 38 cycles, with the assertion at 40 in every bench run.
Bench, coverage and both mutant draws were run with sign-off's
``--only lock,design,bench,coverage,mutants``. The bench and coverage passed,
and the ``all`` draw caught 25 of 30 mutants (limit 85%), so that draw failed
until the bench got the tests listed in the testbench README.

3 Result
========

The flow ran from synthesis to GDS with 8 threads on commit 024f0e1 and the
grid of *First route*. The following table compares the stages. Times are
the flow's own figures in ps.

=====================  ===========  =============
Figure                 First route  Timing margin
=====================  ===========  =============
Placed setup WNS       -49.0        +31.2
Placed cells           124,072      124,391
Global-route setup     -6.3         +17.0
Final setup, SS        +0.4         +20.4
Final hold, FF         +1.0         +2.2
=====================  ===========  =============

The worst placed path is now inside the moment unit, from ``sum_step`` to
``v_re``, with +31.2 ps.
