.. ---------------------------------------------------------------------------
.. shared_slots.rst  Slots shared by frames, new layout and sign-off
.. ---------------------------------------------------------------------------

==============
Shared slots
==============

1 Cause
=======

With ``llr_tready`` high and no idle cycle on the Gram stream, bursts of one,
two and three subcarriers were detected at 984, 492 and 329 cycles a
subcarrier, against the 266.67 that the requirements' rate gives at three
lanes. The scheduler walked iteration 1, 2 and 3 of one frame's slots before
it moved to the next frame, and iterations 2 and 3 of a slot wait about 328
cycles for the priors of the iteration before. Only the same frame's other
slots could fill that wait. The ingress numbered the slots from 0 in each
frame, a slot was taken again only after its LLRs were written, and only two
frames could hold a Gram bank, so a frame of one to three subcarriers took
about 984 cycles whatever its size. The workload run pads every burst's last
frame to eight subcarriers, so the figure that the throughput goal read never
saw a short frame.

2 Fix
=====

The RTL change of commits b209939 and a8b72b2:

- the ingress takes slots 0 to 7 in turn over all messages and starts a
  message only in a free slot. The configuration sampled for the frame
  travels with each subcarrier to the scheduler's slot registers,
- the Gram bank and the matched-filter half of a slot follow the slot's
  parity. The ingress's Gram write goes before the lanes' reads of that
  bank, so frames hold no bank and the load-done events are gone,
- the scheduler keeps one issue pointer for each iteration, walking the
  slots in the order of arrival, and issues the oldest ready job first,
  iteration 3, then 2, then 1. The LLR store is still reserved in arrival
  order,
- in the cycle of a reservation an iteration 3 is taken only while the LLR
  unit's ``reserve_spare`` shows an entry left after it. Without this, an
  iteration 3 taken as the 32nd entry was reserved waited in the job
  register and held back iterations 1 and 2, which the front-end unit bench
  found (*Benxi-EPD top testbench*, section 9.3).

The ECO's repair margins, which were 10 ps of setup and 3 ps of hold, are
now the sign-off goals plus 2 ps, 17 ps and 7 ps (commit 34ac7bf).

3 Bench
=======

The bursts run now ends with unpadded bursts of every size from 1 to 8 at
the full rate, each measured over 24 subcarriers from its 16th, and prints
the slowest size's interval as ``subcarrier_interval_cycles``, which the
throughput goal now reads. The following table gives the intervals in cycles
a subcarrier from that run, on the RTL before the change (commit f5438d4,
bench of commit 1140a72) and after it.

==========  ================  ===============
Burst size  Before            After
==========  ================  ===============
1           984.00            256.00
2           492.00            256.00
3           329.00            256.00
4           256.00            256.00
5           222.33            256.00
6           256.00            256.00
7           230.75            256.00
8           256.00            256.00
Workload    256.00            253.55
==========  ================  ===============

Before the change the run fails on sizes 1 to 3. Sizes 5 and 7 came out below
the lane period there, because that scheduler's acceptance repeats with the
frames, and 24 subcarriers are not a whole number of frames of 5 or 7. A first window of whole bursts gave 281.6 and 271.1 cycles
for sizes 5 and 7 on the new RTL, which sustains 256.00, because acceptance
comes in uneven groups that repeat every few subcarriers, so the window was
set to whole rounds of the lanes over the slots.

With the new scheduler the workload interval of mutant 27's patch fell to
257.01 cycles, inside the 258-cycle limit, so the bursts sweep is also held
to the longest lane period. There the patch gives up to 264.12 cycles and
fails the bench, and the sign-off fault passes.

4 Layout and sign-off
=====================

The new RTL was taken through the whole flow and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on the working build, pinned to 11 cores. Three
builds were made before the recorded one:

- the RTL of commit b209939 (40 min): SIGNOFF FAIL on the rtl check alone.
  Sign-off's reading of the RTL names the flip-flop of
  ``u_moment.stage3_weight[0][15]`` by its alias ``a1_operand[129]``, while
  synthesis keeps the register's name, so the pair was not matched and
  twelve stage-4 bits fed by it differed. Commit bba6b15 lists the RTL name
  as ``[[retimed]]``, so that what it feeds rests on the random runs,
- the RTL of commit a8b72b2 (``reserve_spare``): the project's clock check
  failed before sign-off, with 362.3 ps of insertion, 80.1 ps of skew and a
  port register at +53.4 ps. The latest clocks came through a BUFx4 of the
  tree with 114 ps of output slew and 71 ps of delay on a 33 fF branch.
  Commit 826f958 leaves BUFx4 out of the tree builder's list,
- commit 826f958, the recorded run (50 min), which ended::

    PASS  rtl          7 of 7 items passed, 2209 s
    OPEN  mutants      1 of 2 items passed, 2301 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 325 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN benxi_epd (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The goal check read ``lane_cycles_per_subcarrier`` as 768 from the bursts
run's 256.00 cycles, the largest interval of any run. The fault of mutant 27
was caught by the bursts run: ``bursts of 2: subcarrier interval 264.04
cycles exceeds the longest lane period, 258.00 at 3 lanes``. The rtl check
noted that two of the twelve bits behind ``[[retimed]]``,
``stage4_a2_low[17]`` and ``[19]``, never changed in its random cycles.

Every own check passed in the same target, and so did the four other drop
alignments (at most 2.06% VDD and 1.82% VSS). The ECO stage added 305 BUFx2
for hold and found no endpoint under its new margins after the repair::

                 slow setup    slow hold   fast setup    fast hold     setup <0    setup <17      hold <0      hold <7
      before           24.9         12.0        245.9          3.8            0            0            0            1
      after            24.9         28.7        245.9         11.9            0            0            0            0

The global route ends with no edge over capacity (its final congestion
report gives 0 on every layer), so the project's own pending row
``global_route_overflow`` is gone. Detailed routing has no violation.
``make handoff THREADS=3`` wrote every view and read each one back (6 min).

The following table compares the layout with release 3.0's earlier layout
(run *Power recovery*, working build of commit 33accaf).

==================================  ==================  ==================
Figure                              Commit 33accaf      Commit 826f958
==================================  ==================  ==================
Slowest burst size, cycles          984.00              256.00
Workload interval, cycles           256.00              253.55
Setup at SS, func                   +40.2 ps            +31.8 ps
Hold at FF, func and shift          +8.3 ps             +11.8 ps
Standard-cell power                 36.06 mW            35.66 mW
Power with the macros               109.09 mW           108.68 mW
Function cells                      113,692             114,638
Spare cells                         2,886 in 111        2,990 in 115
Standard-cell area                  18,298 um2          18,171 um2
Wire length                         855,939 um          833,440 um
Global-route overflow               8 edges             none
clk insertion, own clock check      331.2 ps            332.5 ps
clk skew at SS, own clock check     73.2 ps             66.7 ps
Port registers against the mean     -3.7 to +19.1 ps    -16.1 to +24.6 ps
Drop at the sign-off offsets        2.17%, 1.95%        2.17%, 1.95%
Mutants, all and control            25 of 30, 17 of 20  25 of 30, 17 of 20
==================================  ==================  ==================

.. image:: ../doc/images/layout.png

5 Release run
=============

Commit 2bc1c8a, which holds the recorded figures, was cloned under the
project's folder, so that the lock check applies, and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` ran there on 10 pinned cores beside CI
(63 min), then ``make handoff THREADS=8`` (5 min). The final DEF is the
working build's byte for byte (MD5 078d1cb7315c82144c001e414b94c077), every
own check and the four other drop alignments passed, and the run ended on
the mutant check alone::

    FAIL  mutants      1 of 2 items passed, 3006 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 299 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL benxi_epd (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

Every hand-off view was read back, and the netlist, LEF and Liberty equal
those of the working build. ``.ci/run`` passed on clean clones of commits
2bc1c8a (15 min 31 s) and 904c5c5 (15 min 0 s), each on 5 pinned cores
beside the release run. Release 3.0 is therefore not signed off, and release
2.1 stays the signed-off release.

6 Not checked
=============

- The port registers come within 0.4 ps of their 25 ps limit.
- The bursts sweep runs at three lanes only, with one configuration and
  ``llr_tready`` high. The interval under backpressure was not measured.
- Two of the bits behind ``[[retimed]]`` were never toggled by the rtl
  check's random cycles, so nothing proves them equal to the RTL beyond the
  bench and the gate-level runs.
- Shift-mode power was not measured again on this layout.
- The mutant check stays one short of its bar over all modules, with the
  same survivors as before.
