.. ---------------------------------------------------------------------------
.. release_3_0_signoff.rst  Release 3.0 sign-off with the extended bench
.. ---------------------------------------------------------------------------

==============================
Release 3.0 sign-off, bench
==============================

1 Change
========

Release 3.0's release runs had failed on the mutant check over all modules
alone, 24 of 30 against 26. The top-level bench gained two checks and one
stimulus, and lost none (*Benxi-EPD top testbench*, section 5.6). The
workload run fails when its subcarrier interval exceeds the longest lane
period of the block specification, and the backpressure run holds the LLR
store full at each of its 32 entries. Mutant 22 is proved by a property of
the lane, and the tag wait of mutant 28 was put to a model check, which
ended without an answer. The RTL, the layout and its scripts are
unchanged, and so is the workload run's stimulus.

2 Mutant check
==============

``signoff run signoff/benxi_epd.toml --only
lock,design,bench,coverage,mutants -j 5`` on commit b8cff0f (642 s) drew
the same mutants as before and caught two more::

    OPEN  mutants      1 of 2 items passed, 638 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 28 (all): rtl/epd_cavity.sv:146: 'end else if ((tag_free_valid && tag_free_tag == tag_t'(index)) ||' inverted, in the logic of u_cavity.tag_busy

The following table gives the figures before and after.

==============================  ==================  ==================
Figure                          Commit 5757e89      Commit b8cff0f
==============================  ==================  ==================
Caught over all modules         24 of 30            25 of 30
Caught in control logic         16 of 20            17 of 20
Survivors                       13 15 21 22 27 28   13 15 21 22 28
                                93 94 96 103        94 96 103
Twelve bench runs, simulated    26.3 s              27.8 s
Workload interval               256.00 cycles       256.00 cycles
==============================  ==================  ==================

The run of commit 5757e89 was made with sign-off 1.6d at ``-j 6`` (612 s),
and its 50 proof logs were empty, as with the earlier version. Of the five
survivors over all modules, 21 and 22 are proved equivalent by ``make
mutant-proofs``, 13 and 15 are argued equivalent, and 28 is neither
reached nor decided, so the check stays one short of its bar.

3 Release runs
==============

Commit fb1d059 was cloned under the project's folder, so that the lock check
applies, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran there
(72 min). It gave the final DEF of the release runs of commits a8d989e and
2c75862 byte for byte (MD5 3f48303405d9106474911655442f4123), and ended::

    ERROR faults       4 of 5 items passed, 427 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL benxi_epd (not signed off): 28 passed; failed: mutants, faults; not applicable: frozen, antenna, rebuilt, levels

The new fault, mutant 27's patch, lacked the opening line that calls it a
deliberate test bug. Commit da642d5 adds the line, and ``signoff run
signoff/benxi_epd.toml --only faults -j 4`` on it passed 5 of 5 (573 s), the
new item ``caught by bench:run/test=workload: BENCH FAIL 1 errors, after:
ERROR 28850.731 ns: subcarrier interval 259.90 cycles exceeds the limit of
258.00 at 3 lanes``.

Commit da642d5 was then cloned in the same way, and the same two targets
ran there. ``make signoff`` took 93 min, slower than before, since it was held to 8
cores with the drop alignments for most of the run while CI ran on the
others, and ``make handoff`` 7 min. The final
DEF was the same again, and the run ended on the mutant check alone::

    FAIL  mutants      1 of 2 items passed, 4681 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 309 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL benxi_epd (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

Every own check passed in the same target, and the four drop alignments
passed. The clock check gave the figures of the earlier release runs::

    slow   insertion  331.2  midway min  233.9  mean  275.9  max  307.2  skew  73.2 ps
    slow   port registers 359 from -3.7 to +19.1 ps of the mean
    SCAN SHIFT PASS  9 chains, 19038 flops
    RESET X PASS  gram_tready, llr_tvalid, llr_tlast, ring_out_valid, ring_out_first known for 512 clk cycles, 317 gated registers known

The global route's 8 overflowing edges stay, and ``signoff/pending`` now
lists them as the project's own row ``global_route_overflow``. Release 3.0 is
therefore not signed off, and release 2.1 stays the signed-off release. The
layout is release 3.0's, drawn in the README's picture from the same DEF.

.. image:: ../doc/images/layout.png


4 Not checked
=============

- The interval limit has been run at three lanes only.
- The store fill takes the store's fullness from the stall of the Gram
  stream, since no port shows it.
- Mutants 13, 15 and 103 are argued, not proved, and mutant 28 is neither
  caught nor proved harmless.
