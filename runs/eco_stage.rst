.. ---------------------------------------------------------------------------
.. eco_stage.rst  ECO stage on the routed database
.. ---------------------------------------------------------------------------

===========
ECO stage
===========

1 Stage
=======

``make eco`` runs ``flow/scripts/eco.tcl`` on ``5_route.odb`` of the flow
variant ``base`` and writes ``6_1_fill.odb`` and ``6_1_fill.sdc`` of the
variant ``eco``. ``make final`` and ``make gds`` run the stock final report
and GDS merge on that variant, and the compliance check, the clock check and
the sign-off configuration read its ``6_final`` files.

The script extracts the routed wires with the kit's RC rules and reads the
SPEF for each corner, so that every figure before and after the repair rests
on extracted parasitics. It then removes the filler cells and runs
``repair_design``, setup repair and hold repair with BUFx2 alone, inside an
incremental global route. Only the new, resized and moved cells are
legalised, because all other cells are locked around ``detailed_placement``
and set PLACED again after it. The wires of every net whose pins or cells
changed are destroyed, the router routes every net without wire, the filler
cells are placed again and the result is extracted and reported once more.
The repair aims at 10 ps of setup and 3 ps of hold slack (``ECO_SETUP_MARGIN``
and ``ECO_HOLD_MARGIN`` in the flow settings). The layout constraints leave
``scan_en`` free, so the one session times the functional and the shift paths
together, and sign-off times the two modes apart.

2 Runs
======

The stage of commit d5cb438 was run by ``make gds`` at 4 threads on two
routed databases, each followed by ``signoff run --only
slack,electrical,clocks,routing``. B was run again with commit 6043bd0, with
the same result. The databases were:

- A, the database of *First route* (RTL of commit af04630), in
  ``/var/cache/benxi-wt-eco/run_final/flow``, sign-off in
  ``/var/cache/benxi-wt-eco/signoff_eco``.
- B, a build of the RTL of commit 024f0e1 by ``make gds`` at 8 threads, in
  ``/var/cache/benxi-wt-eco/flow``, sign-off in
  ``/var/cache/benxi-wt-eco/signoff_rtl2_eco``.

The ECO took 29 s at 2.4 GB on A and 23 s at 2.1 GB on B. The final report
and the GDS merge took 16 and 17 s more.

3 Results
=========

The following lines are the stage report of run A
(``reports/asap7/benxi_epd/eco/5_4_eco.rpt``)::

                 slow setup    slow hold   fast setup    fast hold     setup <0    setup <10      hold <0      hold <3
      before            0.4          9.7        238.5          1.0            0            9            0            1
      after             0.4         26.4        238.5          7.9            0            9            0            0

    Cells added                           363
      BUFx2_ASAP7_75t_L                   363
    Nets touched                          722
    Nets rerouted                         889
    Router violations after the route       0

No slew, capacitance or fanout limit was broken before or after. The
following table gives the worst slacks in ps. Setup is at SS and hold at FF,
where the worst of each lies, and the sign-off figures are the worst over
both modes.

===========================  ======  ======  ======  ======
Figure                       A       A ECO   B       B ECO
===========================  ======  ======  ======  ======
Setup, final report          +0.4    +0.4    +20.4   +20.4
Hold, final report           +1.0    +7.9    +2.2    +8.1
Setup, sign-off              +4.3    +4.3            +26.6
Hold, sign-off               +1.7    +7.7            +7.9
Endpoints under +10 setup    9       9       0       0
Endpoints under +3 hold      1       0       1       0
BUFx2 added                          363             234
Cells resized                        0               1
Nets rerouted                        889             470
Router violations            0       0       0       0
Standard-cell area (um2)     19,289  19,316  19,304  19,321
===========================  ======  ======  ======  ======

The final report read the same slacks as the stage's own extraction after the
route. The sign-off checks slack, electrical, clocks and routing passed on
both ECO results, in 32 and 24 minutes. Sign-off read hold within 0.3 ps of
the final report and setup 3.9 ps (A) and 6.2 ps (B) better. Global-route
overflow stayed at the edges of the routed database (17 on A, 4 on B), and the
compliance check passed on both final DEFs (17.4% and 19.6% SLVT).

4 Cause and fix
===============

Hold was short at the fast corner on scan paths into SI pins, the worst on
both databases from the ``scan_in[6]`` port. The ECO pads them with BUFx2. The
repair pads every end under its own aim, which lies about 5 ps above the
margin given, so 234 to 363 buffers went in where one or two ends missed 3 ps,
and hold ended near 8 ps.

Setup repair did not move run A. All its steps on the nine ends under 10 ps
were taken back (RSZ-9933, further steps gained less than they cost), and
with global-routing parasitics in place of the extraction it ended the same
way at -6.4 ps. The worst path runs from the read data of ``u_post_var``
through about 27 levels to ``u_damping.held_gd_re``, mostly in SLVT already,
so its margin has to come from the RTL. Commit 024f0e1 registers the
post-store read in the damping unit, and run B meets the setup aim before the
ECO.

Although the setup repair changed nothing on A, it took the detailed wires
off 167 nets that it had tried, so the stage counts the nets to reroute from
the missing wires and not from the changes alone (889 against 722).

When the router stops, for example with DRT-1231 on a pin of an untouched
net, the script destroys every signal wire and routes the whole block again
on its guides. That branch was run once on B with a stand-in error in place
of the first route: the full route took 18 s and ended with no violation, and
the slacks after it were +21.3 ps setup and +8.0 ps hold, against +20.4 and
+8.1 after the incremental route.

5 Unchecked
===========

The router never stopped with DRT-1231 itself, so the retry has only been run
on a stand-in error. The setup aim of +10 ps was not met on A. The remaining
sign-off checks, the scan shift and reset simulations and the equivalence
proof were not run on the ECO results, and the hold buffers are not in the
placed netlist that ``make equiv`` proves. Sign-off on B's database before the
ECO was not run.