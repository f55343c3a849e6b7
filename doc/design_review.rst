.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ---------------------------------------------------------------------------

=========================
Benxi-EPD design review
=========================

1 Review of the architecture
============================

The architecture of the block was reviewed against the requirements before
design work began, by working concrete cases through it and recomputing its
budgets for area, pins, timing across boundaries and corners, clock, power and
the design's own hazards. Only faults shown by a failing case were kept. A
serious fault gives wrong results, a hang or a missed target, and a moderate
one a budget or format error that would have shown later. The following table
lists the findings, the fix now in the specification and the test or run that
covers each. Section numbers refer to the block specification unless another
document is named.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 800/LANES cycles a subcarrier a job gets 267 lane-cycles, while it
       needs about 268 complex operations (factor 112, mean 64, inverse factor
       56, diagonal 36) before any pivot waits for a reciprocal.
     - Serious
     - Packed lane mode for the real-valued steps, priors stored already
       scaled by N0, and the array granted first by the reciprocal unit. The
       operations need 228 of the 267 lane-cycles, and the lane program as
       built 244, which with the reload gives a lane period of 256 to 258
       (section 4.3). The plan's 10% spare is not met, and the specification
       records it with its measured value (section 9.2).
     - ``+test=workload``, whose subcarrier interval the sign-off ``goals``
       check holds to 800 lane-cycles.
   * - R2
     - With three reciprocals in series (cavity, moment, damping) of at least
       5 cycles each and hand-off through the stores, the path from a layer's
       array result to its prior write-back takes 43 to 50 cycles, against
       the 40 that the schedule reserves.
     - Serious
     - Two reciprocals in series, the cavity's pair and one of
       (Z S2 - abs(S1)^2)/N0 from which the new priors follow. Units pass
       values in registers. The path as built takes 38 cycles, against the
       planned 32 (section 4.4).
     - Latency assertion in ``epd_damping``, active in every bench run.
   * - R3
     - With ``llr_tready`` held low, ``u_llr_store`` fills after 32
       subcarriers (about 6,400 cycles). The next iteration-1 job then
       overwrites the cavity stores, and a subcarrier leaves with another's
       LLRs.
     - Serious
     - An iteration-3 job issues only with eight LLR store words reserved, a
       slot is reused only after its LLRs are written, and the stall reaches
       ``gram_tready`` through the slots (section 4.5).
     - ``+test=backpressure`` (``llr_tready`` low for 100,000 cycles at full
       input rate) and the scoreboard assertions in ``epd_scheduler``.
   * - R4
     - With prior halves chosen by iteration parity, iteration 1 of a new
       frame read the previous frame's iteration-2 priors, and after reset the
       prior stores hold unknown data.
     - Serious
     - Iteration 1 uses constant priors and reads no store, damping of
       iterations 1 and 2 writes halves 0 and 1, and iteration 3 runs neither
       moment nor damping (section 2.1).
     - Back-to-back frames in ``+test=workload``, and sign-off ``gatesim``
       from random and all-ones starts.
   * - R5
     - After a reset of the clk domain alone, the clk copy of the
       configuration returned to its defaults while the ring registers kept
       64-QAM, and nothing sent them again.
     - Serious
     - The clk side requests the configuration after its reset, the ring side
       sends it after either reset, and ``gram_tready`` stays low until it
       has arrived (section 3.2).
     - ``+test=reset_clk`` in each handshake phase and while idle,
       ``+test=reset_ring``, ``+test=reset_both``, each checking the
       modulation of the first frame.
   * - R6
     - In a reset in mid-traffic ``gram_tready`` stayed high for a cycle after
       the synchronized reset, and an upstream block that was not reset went
       on mid-message, so the ingress took Gram data for a header.
     - Serious
     - Stream handshake outputs fall with the synchronized reset.
       ``gram_tuser`` marks beat 0, and the ingress drops beats up to a marked
       beat and drops a message with a misplaced ``gram_tlast``. A cut LLR
       packet shows by its layer index restarting at 0 (section 3.1,
       interface specification, sections 2.2 and 3.2).
     - ``+test=reset_clk`` at each beat of a message with the upstream model
       not reset and an access in the first cycle after reset, and
       ``+test=framing``.
   * - R7
     - From a random power-up state a lane's clock-gate enable could be 0, so
       its flip-flops never saw the synchronous reset, and a stale valid
       corrupted the first job.
     - Serious
     - Every gate enable is ORed with the synchronized reset, the skid buffers
       run on the ungated clock, and the minimum reset length covers the
       synchronizer, the gate latch and one more edge (section 3.1).
     - Sign-off ``gatesim`` from random starts, the four-state reset
       simulation, and ``+test=reset_clk``, ``+test=reset_ring`` and
       ``+test=reset_both`` at the minimum reset length.
   * - R8
     - N0 = 0 makes every filter variance 0, whose reciprocal has no code, and
       a singular Gram matrix or one with duplicate columns gives zero or
       negative pivots.
     - Serious
     - N0 floor, pivot clamp, saturating reciprocal with a sticky flag, flush
       of the reciprocal of a huge value, cavity floors and saturated LLRs, in
       the specification and the model (section 2.2).
     - ``+test=numeric`` (N0 = 0, N0 at its maximum, a zero column, duplicate
       columns, saturating LLRs).
   * - R9
     - The two-port macros have all their pins on one M4 edge, so they cannot
       face logic between a north and a south row, and three to a row with
       10 um channels need 45 um of a 40 um band.
     - Serious
     - Two stacked columns of three, in MY and R0, with both pin edges facing
       a channel of 25 um for the cavity, moment and damping logic
       (floorplan and clocking, section 4).
     - CI floorplan check (pin sides, orientation, keep-outs) and the first
       placement run record.
   * - R10
     - The middle band started near 57% density and would reach 62 to 71%
       after scan and repair, while the edge bands stayed under 30%.
     - Serious
     - West band of about 22 um, array control west of the Gram banks, and
       bands resized from the trial synthesis to at most 55% starting density
       (floorplan and clocking, section 4.5).
     - Placement density and global-route overflow in the first placement
       run record.
   * - R11
     - The macros alone give 1.2 W/mm2 and the block about 2 W/mm2. On this
       kit 1.6 W/mm2 with one feed point for each bump on a 50 um pitch read
       2.7% of static drop, so 2 W/mm2 fed that way exceeds 3%.
     - Serious
     - Feed points on the M9 straps under each 16 um pad, stated in the
       integration notes, and a grid sized from the measured power
       (floorplan and clocking, section 6).
     - Sign-off ``ir`` check in every full run.
   * - R12
     - Two to three jobs overlap in the array, each holding about 3,600 bits
       of factors and partial results, more than the cell budget of array
       control allowed.
     - Moderate
     - 10,000 cells for array control and factor storage. As built each lane
       runs one job and holds it in 3,524 flip-flops, so a lane is about
       20,000 cells and the budget is not met. ``LANES`` was set to 3, and
       the count measured at three lanes is the planned size (section 4.7).
     - Per-unit cell counts in the trial synthesis and three-lane placement
       records.
   * - R13
     - The macros have 1,151 data inputs that need about 25 ps of hold at FF.
       With the HB cells banned each takes two to five BUFx2, and neither
       these nor the clock tree were in the cell budget.
     - Moderate
     - Both lines added to the budget, ``LANES`` chosen on the placed count,
       and an optional designed clock offset for the SRAMs.
     - Placed-cell count with hold repair, recorded with the ``LANES``
       decision.
   * - R14
     - Sign-off holds registers on port paths near the mean clock arrival (5%
       of the period on this kit), while only the global skew of 80 ps was
       bounded, and the port registers are the sinks farthest from the tap.
     - Moderate
     - The port registers form one group balanced within 25 ps of the mean
       after the tree (floorplan and clocking, section 5.1).
     - Sign-off ``clocks`` check and the project's clock check.
   * - R15
     - Six 8-bit LLRs, the layer index, the modulation and a 16-bit tag need
       69 bits of a 64-bit beat.
     - Moderate
     - The tag moved to ``llr_tuser[15:0]`` (interface specification,
       section 3).
     - Every bench run, ``+test=random`` among them, checks the tag of each
       LLR beat.
   * - R16
     - An outline of 186 by 116 um with 7,000 um2 of cells gives 50.8%
       utilization, not 52%.
     - Moderate
     - The outline is computed from the cell area of the trial synthesis
       (floorplan and clocking, section 3).
     - CI floorplan check.
   * - R17
     - The locked limit of 100,000 cells lets synthesis produce up to 150,000.
     - Serious as reported
     - No change. The limit bounds synthesis settings, which alone move the
       count by half, while the size of the design is set by ``LANES`` from
       the placed count, and no logic is added to reach a size.
     - Placed-cell count in every run record and the ``LANES`` decision.
   * - R18
     - The ring has no flow control, so a ring reset of one slice drops the
       ring words bound for the slices after it.
     - Moderate
     - Stated in section 3.2. The frame marker of S2 limits the loss to the
       frame that is cut.
     - ``+test=reset_ring`` with a ring reset during a ring frame, and
       ``+test=ring``.

2 Later findings
================

Three further faults were found in the architecture after the review. They
were fixed in the specification in the same way, and the following table
lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - On a confident layer of an ordinary channel (G = I, N0 = 0.1, QPSK)
       the prior precision has no bound. N0 lambda reaches about 52,000 in
       floating point, and the cavity factor u falls to one rounding step.
     - Serious
     - Prior precision capped at max(15 G_ii, N0), with the mean term shifted
       together with it, so the prior mean is kept (section 2.2).
     - The ``confident`` vector set in ``+test=numeric``, and the comparison
       with floating point in section 9.
   * - S2
     - A reset of one slice's ring domain in mid-frame cuts the frame, and
       the slices after it then take payload words for headers.
     - Serious
     - ``ring_in_first`` and ``ring_out_first`` mark word 0, and the
       registers change only when a whole taken frame has arrived (interface
       specification, section 4.2).
     - ``+test=reset_ring`` and ``+test=ring``.
   * - S3
     - A lost last-of-burst flag leaves a frame open, so its subcarriers wait,
       and the next burst's subcarriers join that frame with the old
       configuration.
     - Serious
     - A first-of-burst flag in beat 0 closes an open frame, and a dropped
       message or 1,024 idle cycles also close it (section 4.2, interface
       specification, section 2.1).
     - ``+test=bursts`` and ``+test=framing``.

3 Closure findings
==================

The first whole sign-off run failed its static drop check and passed the
rest with little margin. The following table lists what the closure work
found and what it changed. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Static drop 7.41% on VDD and 12.2% on VSS against 3% at the macro
       u_cavity_var. Over half of the VDD drop and three quarters of the VSS
       drop built up in the M8 and M9 mesh (1.6 um every 25 um), and no VSS
       M9 strap crossed the macro, whose 11 mA ran along M8.
     - Serious
     - M8 and M9 1.8 um wide every 6 um, M7 every 5.4 um, M5 every 1.35 um
       and M6 and M7 every 2.7 um over the macros with vias to M8.
     - Sign-off's drop check at each rail's worst bump alignment in every
       whole run (run Power grid).
   * - C2
     - The abutted slices see the bump array at different offsets, so a rail
       may have 15 or 24 pads, and the feed points had been put under the
       straps.
     - Serious
     - Bump model stated in the integration notes; feed points at each
       rail's worst offset in the configuration, other offsets run with
       ``make ir-alignments``.
     - Run Power grid (five alignments, all under 3%).
   * - C3
     - The macro power that sign-off uses is each macro's Liberty power with
       the limits' 3 or 2 mW added to it (73 mW in all), not the 3 or 2 mW a
       macro that the requirements assume (26 mW).
     - Moderate
     - None needed: the drop meets 3% at the higher current. Stated in the
       integration notes.
     - Run Power grid.
   * - C4
     - The worst setup path ran from the read data of ``u_post_var`` through
       about 27 logic levels into ``u_damping.held_gd_re`` (placed -49 ps),
       and sign-off kept only +4.3 ps.
     - Serious
     - Post-freeze RTL change in the damping and moment units
       (specification, section 6).
     - Run Timing margin, every bench run, equivalence in CI.
   * - C5
     - Eight mutants survived the bench, three of them in saturation limits
       that no vector reached, and the ``all`` draw fell to 25 of 30.
     - Moderate
     - Format-limit bursts added to the numeric vector set. The five others
       are equivalent at the ports, each with its reason in the testbench
       notes.
     - Sign-off's mutant check (28 of 30 and 17 of 20).
   * - C6
     - 3,864 of 5,257 hold buffers sat on scan shift paths between flip-flops
       on different clock leaf nets.
     - Moderate
     - Chains stitched again in clock leaf order after the tree.
     - Run Hold, leaf order (2,016 hold buffers at global route).
   * - C7
     - The scan shift simulation ran on the placed netlist only, without the
       hold buffers of the final netlist.
     - Moderate
     - ``make scan-sim`` runs the final netlist as well.
     - ``make signoff``.
   * - C8
     - The compliance report covered three netlists, not every stage.
     - Moderate
     - ``make compliance-report`` tables every stage netlist in the
       compliance report.
     - ``make signoff``.
   * - C9
     - Clock insertion 337.8 ps and skew 74.0 ps left little room under 350
       and 80 ps. A single-tap trunk had lost to the tree builder.
     - Moderate
     - A trunk to several taps at the register groups was built and
       measured. The stock tree keeps more margin, so it stays.
     - Run Clock trunk.
   * - C10
     - Setup, hold, slew, capacitance and fanout misses left after routing
       had no stage of their own to mend them.
     - Moderate
     - An ECO stage on the routed database repairs them with incremental
       routing, and the final stage, the GDS, the compliance report and
       sign-off take its result.
     - Run ECO stage, ``make signoff``.
   * - C11
     - The open-items list held the plan's own figures (cell estimate,
       lane-cycle spare, stage table, trunk), which are not requirements.
     - Moderate
     - The specification records them with their measured values (sections
       4.7 and 9.2), and the list holds only misses of the requirements.
     - ``signoff/pending``.
   * - C12
     - The layout reads a copy of the fakeregfile_128x64 abstract with its
       supply stripes moved 72 nm, a view that its supplier never issued.
       With the kit's view the router left 262 violations at the pins of
       ``u_prior_prec``.
     - Moderate
     - A V4 routing blockage over each gap between a pin and a stripe end
       routed the kit's view clean on the old grid. Runs recorded as the
       kit's view on the final grid left 21 M4 spacing faults, so release 1.0
       kept the copy. Superseded by R1.
     - Run Kit's abstract, the routing check in every whole run.

4 Release 1.1 findings
======================

The following table lists what the work for release 1.1 found and what it
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The layout of release 1.0 was routed on a copy of the
       fakeregfile_128x64 abstract that the kit does not ship, so the access
       vias and wires at ``u_prior_mean`` and ``u_prior_prec`` were checked
       against stripes 48 nm shorter than the kit's. The 21 faults that had
       sent the layout back to the copy came from a layout that had itself
       been routed on the copy: the flow reads the views once, into
       ``1_synth.odb``, and the layout stamp kept that database when the
       abstract changed.
     - Serious
     - The stamp covers every abstract and clears ``1_synth.*`` too. The
       flow and sign-off read the kit's abstract of every macro, with the V4
       blockages at the pins, and the copy and its generator are gone.
     - Run Kit's abstract (0 routing markers at 8 and at 4 threads), run
       Release 1.1, the routing and macros checks in every whole run.

5 Release 1.2 ECO findings
==========================

The plan of the release 1.2 ECO, which changes the LLR fields from Q6.1 to
Q5.2 on release 1.1's routed database, was reviewed before the work started.
The following table lists its findings and what covers each. The ECO's files
named here left main with release 2.0, and commit 3d970f0 holds them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The frozen check compares placement and the clock tree only over cells
       of the start database, so an ``except`` entry that names an added cell
       matches no change and fails the check. A repair with buffer removal on,
       or with resized cells left free for legalisation, can move or remove
       cells outside the cone and fail placement.
     - Serious
     - ``except`` names only the start cells that the ECO removes, written
       from the ECO's change list by ``make llr-q52-frozen``. The ECO's repair
       runs with buffer removal off and every cell outside the new cones
       marked dont-touch, and only new cells are legalised. Goals of the ECO's
       configuration bound cells added, removed, resized and moved and nets
       rerouted.
     - The frozen check of ``signoff/benxi_epd_llr_q52.toml`` under the
       release bars (run *LLR Q5.2 ECO*).
   * - E2
     - The testbench reads ``tests/cases/vectors`` unless a run names another
       folder, and sign-off runs benches from the project's root, so a
       patched copy would still read the Q6.1 expectations. The workload run
       would then fail on the patched RTL, or pass on the released one.
     - Moderate
     - ``eco/copy_design.py`` writes the copy's design description, which
       names the copy's RTL, bench and vectors and adds the copy's vector
       folder to every bench run.
     - The bench check of the ECO's configuration on the patched copy, in
       every CI run, and its fault ``tests/cases/llr_released_rounding.patch``,
       which puts release 1.1's rounding back into the copy and must fail the
       bench.
   * - E3
     - ``make ir-alignments``, the clock check, compliance, scan shift and the
       reset simulation read release 1.1's final files, so after the ECO they
       would report release 1.1's figures and never shift the rewired beat
       registers.
     - Serious
     - These targets take the configuration, the results folder and the
       netlists as variables (``CHECK_*``), and ``make signoff`` runs each
       once for release 1.1 and once for the ECO.
     - The release run's own-check lines for both configurations (run
       *LLR Q5.2 ECO*).
   * - E4
     - The Q6.1 scale also stands in the LLR unit bench's reference, in the
       floating-point comparison and in two bad cases built from Q6.1 values,
       so after the change the unit bench and the accuracy check would fail
       and the bad cases would fail on every LLR.
     - Moderate
     - All of them are in the patch: the unit bench rounds at bit 19, the
       comparison takes a code as 0.25 and clips at 31.75, and both bad cases
       are built again from the patched model.
     - The LLR unit bench with its directed format cases, the accuracy table
       of the specification (section 9.1) and both bad cases, run on the
       patched copy.

6 Release 2.0 findings
======================

The plan of release 2.0, which takes the Q5.2 LLR format into the RTL and
places spare cells for metal-only fixes, was reviewed before the work started.
The following table lists its findings. Their numbers follow the review of
that plan and are not those of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The floorplan check takes every SDF* instance as a scan flop, so the
       tied spare SDFHx1 of each module would be scan flops in no chain, with
       a scan-enable trace ending at a tie cell. The scan shift simulation
       expects a known QN on every instance with an SI pin, and a spare flop
       with its clock tied low stays unknown. Stitching that met a spare
       would find no clock root, and the hand-off read-back fails on any
       unclocked register.
     - Serious
     - Spares are inserted after stitching. The floorplan check, the scan
       shift simulation, the simulation netlist writer and the timing
       read-back name the spare prefix, leave the spare flops out of their
       chain and unknown-state sets, and check the spares' tie-offs instead.
       The read-back accepts the spare flops, and no other register, as
       unclocked.
     - The floorplan check and the scan shift simulation on release 2.0's
       placed and final netlists, the timing read-back of ``make handoff``,
       and the bad cases of ``make test-checks`` (``spares_bad.def``,
       ``spares_bad_final.def``, ``scan_spares.v`` with its renamed and
       removed flop, ``handoff_unclocked.v``).
   * - S2
     - A 40 um pitch cannot give a 40 um reach: at the centre of a square
       the nearest grid points are 40 um away before the module's own span,
       and grid points dropped in the Gram banks leave the Gram channel
       about 60 um from a module.
     - Moderate
     - A 30 um grid, 15 um over the LLR, scheduler, ingress, cavity, moment
       and damping tiles, a module at the nearest legal place for every grid
       point in a macro or keep-out, and modules added where a cell lies
       farther than 34 um from every module. The reach is measured to each
       spare cell type.
     - The floorplan check's reach item on the placed and final designs
       (run *Spare cells*: worst 30.6 um).
   * - S3
     - The spares cannot carry a change the size of release 1.2, which
       copied 398 cells of arithmetic and needed 33 cells resized, 24 of
       them to SLVT, which a metal-only fix cannot do.
     - Moderate
     - The documents state the fix size that the spares serve (about 40
       gates and 4 flops in one unit, on a path with slack), every second
       module of the dense pools carries SLVT logic cells, every module an
       x4 inverter and buffer, and a change the size of release 1.2 stays an
       all-layer ECO.
     - The spare mix and distribution tables of *Benxi-EPD floorplan and
       clocking*, section 7, held by the floorplan check's module and list
       items.
   * - S4
     - dont_touch on a spare flop stops the clock tree builder.
     - Minor
     - Spares are fixed in place once legal. Logic spares, tie cells and tie
       nets are dont_touch, and the spare flops stay free, while every flop
       search of the flow scripts skips the spare prefix.
     - The floorplan check's spare items on the final design, which find
       every spare at its placed master, place and orientation.

7 Release 2.1 findings
======================

The plan of release 2.1, which adds the clip marker of the LLR beat as a
metal-only ECO on release 2.0's spare cells, was reviewed before the work
started. The following table lists its findings, numbered as in that review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An ECO on the routed database, which is the input of release 2.0's
       own ECO stage, would pass the frozen check with nothing added, while
       its GDS lacks that stage's 45 hold buffers and FF hold falls back
       towards 5.7 ps.
     - Serious
     - The ECO is a flow variant of its own (``llr_clip``) whose script reads
       release 2.0's signed-off database, ``eco/6_final.odb``, and whose
       frozen start is that database's DEF. Release 2.0's ECO stage is not
       run again.
     - The frozen check of ``signoff/benxi_epd_llr_clip.toml`` against
       release 2.0's final DEF, and the layer comparison of both releases'
       GDS in ``make signoff``.
   * - M2
     - ``llr_tdata[54]`` is driven by a tie cell, and a spare flop driving
       the port directly would leave it without the port buffer that
       sign-off's electrical check asks for on every switching port.
     - Serious
     - A spare BUFx2 of the module next to the LLR pins drives the port,
       after an inverter on the output register's QN, as on every other
       data bit.
     - The electrical check of the ECO's sign-off configuration.
   * - M3
     - Release 2.0 sets dont_touch on the logic spares, the tie cells and
       the tie nets, and the database refuses to connect or disconnect a pin
       of such an instance or net.
     - Moderate
     - The ECO script clears dont_touch on each spare cell and tie net that
       it rewires, and sets it again on the used logic cells and on those
       tie nets. The used flops stay free, as every spare flop is.
     - The ECO stage's log, and the floorplan check's spare items on the
       ECO's final DEF.
   * - M4
     - The scan shift simulation requires clock, data, SI and SE of every
       spare flop on a tie-low net, so the three used flops fail it.
     - Moderate
     - The check reads the ECO's list of used spares and accepts clock and
       data on the used flops, while still requiring their SE and SI tied.
     - The scan shift simulation on the ECO's final netlist, and its bad
       case in ``make test-checks``.
   * - M5
     - Synthesis leaves the two clamp selects as unnamed nets. The beat
       registers cannot stand in for them, since 127 reads the same whether
       clipped or not, and rebuilding them from the product registers would
       take about 100 gates each.
     - Moderate
     - The script finds each select by structure: in the forward cone of
       the dimension's overflow register, the net whose fan-in first reaches
       every product, overflow and sign register of that dimension. It
       prints the net and its polarity and fails unless exactly one net
       qualifies.
     - The ECO stage's log and report, and the equivalence checks of the
       ECO's sign-off configuration.

8 Release 3.0 findings
======================

The plan of release 3.0, which lowers the standard-cell power on the locked
workload by fine clock gating on a new base layout, was reviewed before the
work started. The following table lists its findings, numbered as in that
review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the ingress skid entries gated and each fine enable ANDed with
       its unit's enable, the waiting beat 0 transfers at the first edge
       after a clk reset while the entry's gate is still closed. The entry
       keeps the previous message's beat 13, the ingress drops it and then
       beats 1 to 13, so the first subcarrier after every reset or idle gap
       is lost. Adding ``gram_tvalid`` to the enable would start an enable
       path at a port that already spends 380 ps.
     - Serious
     - The stream skid and port registers stay on the ungated clock, and a
       fine enable is exactly its group's write condition, with no unit term
       (sections 3.3 and 3.11).
     - The locked bench's access in the first cycle after each reset
       (``+test=reset_clk``, ``+test=reset_both``) and its bursts after idle
       gaps (``+test=bursts``): 16 of 16 runs pass on the gated RTL. The
       register table of section 3.11 lists the skid and port registers on
       the ungated clock, and the project's clock check holds the 359 port
       registers within 24.6 ps of the mean (run *Shared slots*).
   * - P2
     - A lane's unit gate drives about 1,330 flops through several buffer
       levels, so its clock pin arrives the gate delay and the subtree ahead
       of its flops. Counted as a sink, that lead alone nears the 80 ps skew
       cap, and balancing gate pins with the flops would delay every gated
       flop against 11.5 ps of insertion margin.
     - Serious
     - The clock check measures insertion and skew over the flop and macro
       clock pins traced through the gates (floorplan and clocking, section
       5.1) and reports the gates' pin arrivals apart, as the capture points
       of the enable paths.
     - The project's clock check on the final database of the working build
       (18,716 sinks, 16,890 behind a gate; 332.5 ps insertion, 66.7 ps skew
       at SS; 306 gate pins apart, worst lead 127.2 ps, run *Shared slots*),
       and its bad case
       ``tests/cases/clock_sinks_gate_sink.txt``, which counts a gate pin as
       a sink and fails.
   * - P3
     - Release 2.1 clocked its marker register from the nearest leaf net. In
       release 3.0 that is usually a fine gate's output, which pulses only
       when its group is written, so a repeat of that fix would hold only
       the last write, and the floorplan check's leaf item would still pass.
     - Moderate
     - A spare flop joins an ungated leaf net, or a gated net whose enable
       covers every cycle in which it must capture, and its hold is checked.
       The floorplan check's leaf reach asks for an ungated leaf net within
       40 um of every module, and six clock taps, BUFx2 on the nearest
       ungated leaf net, stand beside the modules that were farther than
       35 um from one (floorplan and clocking, section 7.5).
     - The floorplan check's spare leaf reach on the final database of the
       working build: 111 modules within 40 um of 228 ungated leaf nets,
       worst 29.4 um, with the 1,031 gated leaf nets left out, and the bad
       case ``tests/cases/spares_gated_leaf.def``, which fails at 36.7 um.
   * - P4
     - A unit term in a fine enable is redundant wherever the unit enable
       covers every write, and an operand hold changes only discarded
       values, so a mutant that forces either survives every test at the
       ports, and the locked bench can take no new check.
     - Moderate
     - No unit term in a fine enable (as P1), operand holds only where the
       power instance table shows a saving, and each surviving mutant in
       power-only logic proved equivalent at its unit's ports or listed.
     - The register tables of sections 3.5 to 3.9, whose enables hold no
       unit term; sign-off's mutant check and ``make mutant-proofs``, which
       proves mutants 21, 94 and 96. The check of all modules catches 24 of
       30 against 26 needed and 16 of 20 in control logic against 14; mutants
       13, 15, 22 and 103 are argued equivalent and 27, 28 and 93 are not
       caught, and ``signoff/pending`` lists the miss (testbench notes,
       section 5.5).
