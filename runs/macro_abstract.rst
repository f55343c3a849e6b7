.. ---------------------------------------------------------------------------
.. macro_abstract.rst  Routing to the kit's fakeregfile_128x64 abstract
.. ---------------------------------------------------------------------------

=====================
Kit's macro abstract
=====================

1 Cause
=======

The prior stores ``u_prior_mean`` and ``u_prior_prec`` are fakeregfile_128x64
macros, in the west and east store columns, mirrored (MY) and unmirrored (R0).
The kit's abstract of this macro has its signal pins as 24 by 24 nm squares on
M4 at the pin edge, and starts its 96 nm M4 supply stripes 48 nm in, so a
stripe end faces many pins across a gap of 24 nm. A stripe of that width needs
72 nm from every neighbour by the M4 spacing table. The pin already sits inside
that spacing, which the router does not count against it, but every shape that
the router adds beyond the pin's inner edge is a violation.

On ``u_prior_prec`` an M5 track runs through the pin's centre. The router drops
its access via there, and the via's M4 landing, 46 nm wide, ends 11 nm past
the pin, 13 nm from the stripe. Its minimum-area patch reaches the stripe
itself. On ``u_prior_mean`` the nearest M5 track lies 16 nm outside the pin,
and the landing stays clear. Until now the flow read a run-time copy of the
abstract, written by ``scripts/macro_lef.py``, with the stripes started 96 nm
in, as in fakeregfile_64x64. The sign-off configuration named that copy, so
the layout rested on a view that the kit does not ship.

The router's report of the kit's abstract without a fix holds 262 markers, all
at the pin edge of ``u_prior_prec``, such as these::

    violation type: Metal Spacing
        srcs: net:_2509_ net:VSS
        bbox = (223.8110, 76.3200) - (223.8240, 76.3680) on Layer M4
    violation type: Short
        srcs: net:_2503_ net:VSS
        bbox = (223.8240, 75.5040) - (223.8490, 75.5280) on Layer M4

2 Fix
=====

``flow/scripts/macro_pin_access.tcl`` runs before global routing when
``MACRO_PIN_CUT_BLOCKAGES`` is 1. For each macro instance it takes the signal
pins and the supply pin shapes from the master, in design coordinates, and
finds each pin whose facing supply stripe ends closer than the spacing that
the stripe's width needs, leaving out pins that lie under the macro's own
obstruction on that layer. Over the gap between such a pin and the stripe end
it places an obstruction on the cut layer above the pin (V4). The router then
keeps access vias a cut spacing (34 nm) away from the gap, which puts them
outside the macro, and it enters the pin along M4, flush with its inner edge.
The hook places 262 blockages at the two fakeregfile_128x64 instances. The
fakeram macros have the same 24 nm gap, but their M4 obstruction covers their
pins, so they get none, and fakeregfile_64x64 keeps 72 nm and gets none
either.

Two other ways were tried first, on the global routes of the previous RTL's
netlist with the kit's abstract, by running detailed routing alone. Keeping
vias inside M4 pins (``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER`` at
M4) left 277 markers, as many as without it, because no M4 landing fits
inside a 24 nm pin. In a detailed route without timing, an M4 obstruction over
each gap left 931 markers against 304 without one, because every wire that
reaches the pin then touches the obstruction. The V4 blockage left none in
that same route.

3 Runs
======

The netlist of commit 024f0e1 was taken from the floorplan to the final report
at 4 threads with the flow of commit b37eb3d, once for each variant, by
``make final FLOW_OUT=build/flow_VARIANT`` with ``REGFILE_LEF`` (the abstract
that commit reads) and ``MACRO_PIN_CUT_BLOCKAGES`` as in the table below. Each
final DEF was judged by ``signoff run --only routing,macros`` on a copy of the
sign-off configuration in the build folder that names that DEF and, for the
kit's abstract, no LEF of its own. Commit 2ccd5f4 makes the second variant the
default, and ``make final`` from that commit, into ``build/flow``, wrote a
final DEF identical to the second variant's.

The following table gives the variants and their results. Router is the count
that detailed routing leaves, and Sign-off the count of the ``rules`` item of
the sign-off routing check. Setup is at the slow corner and hold at the fast
corner of the final report, in ps.

==============  ========  =========  ======  ========  =====  ====  ===============
Variant         Abstract  Blockages  Router  Sign-off  Setup  Hold  Folder
==============  ========  =========  ======  ========  =====  ====  ===============
Kit's abstract  kit       0          262     267       none   none  build/flow_kit
With blockages  kit       1          0       0         +21.2  +3.7  build/flow_fix
Modified copy   copy      0          0       0         +20.4  +2.2  build/flow_copy
==============  ========  =========  ======  ========  =====  ====  ===============

With the kit's abstract alone, extraction in the final report stopped on 63
nets that touch metal of another net, so that variant has no timing. The
sign-off routing check failed on it with these lines among others::

    FAIL  routing      3 of 14 items passed, 787 s
            fail rules/Metal_Spacing/M4: 136 in .../routing/violations.txt: VDD and _2505_
                 at 223.837 75.828 um, VDD and _2517_ at 223.817 77.496 um, ...
            fail shorts: 67 shorts: VSS to _2503_ on M4 at 223.837 75.516 um, VDD to _2506_
                 on M4 at 223.837 75.936 um, ...

With the blockages and with the copy, the sign-off routing check found 0
violations, 0 opens and 0 shorts. The macros check passed in every variant,
and with the kit's abstract it found the layout's fakeregfile_128x64 equal to
the kit's LEF.

The following table gives the markers with the kit's abstract alone, by rule
and layer, from the router and from the sign-off routing check. The other two
variants left none in either.

=====================  =====  ======  ========
Rule                   Layer  Router  Sign-off
=====================  =====  ======  ========
Metal spacing          M4     136     136
Short                  M4     60      60
Short                  M5     7       7
Short                  M6     1       1
End-of-line keep-out   M4     39      39
End-of-line keep-out   M5     10      15
End-of-line keep-out   M6     2       3
End-of-line spacing    M5     3       2
Cut spacing            V5     3       3
Cut short              V5     1       1
Total                         262     267
=====================  =====  ======  ========

4 On the final grid
===================

4.1 What was recorded
---------------------

Three runs on the grid of *Power grid*, with the outline held at its frozen
size, had been recorded as the kit's abstract with the blockages. The
sign-off routing check failed on two of them, while the flow's own router
report showed no marker:

=====================================  ==============  =====================
Grid over the macros                   Abstract        Sign-off markers
=====================================  ==============  =====================
M5 every 1.35 um, M6 and M7 every      recorded as     40 (34 metal spacing,
2.7 um                                 kit's           4 corner, 2 keep-out)
M5 every 2.7 um, M6 and M7 every       recorded as     21 (18 metal spacing,
2.7 um                                 kit's           2 corner, 1 keep-out)
M5 every 2.7 um, M6 and M7 every       copy            0
2.7 um
=====================================  ==============  =====================

On that finding the layout went back to the copy, and release 1.0 was
signed off on it.

4.2 The 21 markers
------------------

All 21 markers of the second run are on M4, next to an end of a supply
stripe of the kit's abstract, which starts 48 nm inside the macro's edge.
Each one is the M4 landing of a V4 access via, 46 nm wide, on the M5 track
nearest to a macro edge, outside the macro. The markers fall in three groups:

==============================  =====  ============================================
Place                           Count  Shapes
==============================  =====  ============================================
West edge of ``u_prior_mean``   13     Via on the M5 track at x = 189.564 um, 30 nm
(MY), its back edge, no pins           outside the edge. Its landing ends at
                                       189.587 um, 55 nm from the stripe ends at
                                       189.642 um. Metal spacing, 72 nm needed.
East edge of ``u_prior_mean``,  6      Vias on the M5 track at x = 197.964 um, 14
pin edge, beside its two top           nm outside the edge, between the top pins
stripes                                and the stripes at y = 108.0 and 108.3 um.
                                       Landings reach 197.941 um, 35 nm from the
                                       stripe ends at 197.906 um: 3 metal spacing,
                                       2 corner spacing, 1 end-of-line keep-out.
East edge of ``u_prior_prec``   2      Vias on the M5 tracks at x = 231.324 and
(R0), its back edge, no pins           231.372 um. Their landings stand 23 and 71
                                       nm from the stripe ends at 231.278 um.
                                       Metal spacing.
==============================  =====  ============================================

None of them lies at a pin, where the blockages act. The copy's stripes end
48 nm further from each edge, and against the copy the router and the
sign-off routing check found no marker at these places.

4.3 Why the router did not see them
-----------------------------------

The run's layout was not routed against the kit's abstract. Three facts in
its log and its files show this:

- The blockage hook printed its table with no row. With the kit's abstract it
  places 262 blockages; with the copy, whose stripes stand 72 nm from the
  pins, it places none.
- No stage of the run read a LEF. The flow reads the views once, into
  ``1_synth.odb``, and the later stages load that database. The layout stamp
  of the Makefile cleared the stages from the floorplan on, but kept
  ``1_synth.odb``, which held the copy from an earlier run in the same build
  folder. The abstract named in the settings changed, and the database did
  not.
- The routed nets of that run's final DEF are the same, byte for byte, as
  those of the copy's layout, which ``make final`` wrote later from commit
  f782b4e.

The router therefore kept the copy's spacing, and sign-off, which read the
kit's abstract, measured the same wires against stripes 48 nm longer. The
run with M5 every 1.35 um over the macros, and its 40 markers, came from
the same stale database: its log also shows no LEF read and an empty
blockage table. Neither run judged the kit's abstract.

5 The kit's abstract on the final grid
======================================

5.1 Fix
-------

The stamp now covers the technology, cell and macro abstracts, and it clears
``1_synth.*`` along with the later stages, so that a changed view reaches
every stage. The flow reads every macro abstract from the kit, the copy and
its generator are gone, the sign-off configuration names no abstract of its
own, and ``MACRO_PIN_CUT_BLOCKAGES`` is 1 by default.

5.2 Runs
--------

The netlist of the released RTL was taken from synthesis to the final report
in new build folders, each with the kit's abstract, by ``make final
FLOW_OUT=build/flow_VARIANT`` with the settings in the following table.
Sign-off is the ``routing`` check of ``signoff run --only routing,macros``
on a copy of the sign-off configuration that names that folder's final DEF
and no abstract of its own. The macros check passed in every such run and
found the layout's fakeregfile_128x64 equal to the kit's LEF.

=========================  =========  =======  ======  ====================
Variant                    Blockages  Threads  Router  Sign-off
=========================  =========  =======  ======  ====================
Kit's abstract             0          8        276     not run: extraction
                                                       in the ECO stage
                                                       stopped on 57 nets
                                                       that touch another
With blockages             1          8        0       0, routing passed
With blockages, 4 threads  1          4        0       0, routing passed
=========================  =========  =======  ======  ====================

The sign-off run on the 8-thread variant ended with these lines::

    PASS  macros       19 of 19 items passed, 118 s
    PASS  routing      5 of 5 items passed, 487 s
    SIGNOFF PARTIAL benxi_epd_kit (not signed off): 2 passed; not run: ...

Router is the count of the router's report after detailed routing. Without
the blockages, the kit's abstract leaves the same faults at the pins of
``u_prior_prec`` as on the first grid, and the ECO stage stops. With them,
the route is clean at 8 and at 4 threads. The final DEF written by ``make
gds`` in ``build/flow`` from the committed settings has the same routed nets
as the 8-thread variant, byte for byte. The whole sign-off runs on that
database and on a clean checkout of commit 597be55 passed, routing and
macros checks included (*Release 1.1*).

6 Open points
=============

The hook only looks for stripe ends that face a pin in x, as on a horizontal
pin layer such as M4, which holds for every macro of this design. It places
nothing at a macro's back edge or between pins; there the router keeps the
spacing by itself, as the runs above show. The runs of section 4.1 cannot be
rebuilt: they ran on uncommitted build folders.
