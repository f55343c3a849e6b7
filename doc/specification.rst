.. ---------------------------------------------------------------------------
.. specification.rst  Benxi-EPD block specification
.. ---------------------------------------------------------------------------

===============================
Benxi-EPD block specification
===============================

1 Design
========

Benxi-EPD is one slice of a massive-MIMO uplink detector for a 64-antenna
baseband SoC that carries sixteen slices. For each subcarrier the slice
receives the 8x8 Hermitian Gram matrix G, the matched-filter vector y and the
noise variance N0 of eight spatial layers, runs three expectation-propagation
(EP) iterations and returns the log-likelihood ratios (LLRs) of every bit of each
layer's symbol. The block is built in ASAP7 at 1.06 GHz on the restricted cell
list, with ten SRAM macros and 127,349 placed standard cells (run Release
1.1), against the estimate of about 50,000 in the requirements. The cell
budget by unit is given in section 4.7.

The design is one level, ``benxi_epd``, implemented flat. The RTL keeps its
module hierarchy. Ports, message formats, registers and the outcome of
conflicting requests are given in the interface specification
(*Benxi-EPD interface specification*). The unit boundaries used inside the RTL
are listed in *Benxi-EPD unit interfaces*.

2 Algorithm
===========

2.1 EP iteration
----------------

Each iteration forms A = G + N0 diag(lambda) and b = y + N0 gamma from the
priors (gamma, lambda), factors A = L D L^H and derives the filter diagonal
P_ii = [A^-1]_ii and mean mu = A^-1 b. The filter variance of layer i is
Sigma_ii = N0 P_ii.

The cavity unit forms, for each layer, the cavity mean t and the cavity
variance h2::

    u   = 1 - P_ii (N0 lambda_i)
    t   = (mu_i - P_ii (N0 gamma_i)) / u
    h2  = N0 P_ii / u,   so  N0 / h2 = 1/P_ii - N0 lambda_i

The moment unit computes the posterior of the layer's symbol over its QPSK,
16-QAM or 64-QAM constellation under the Gaussian likelihood
``exp(-|s - t|^2 / h2)``. The constellation is separable, so the weights of each
real dimension are computed alone and combined. With Z, S1 and S2 the sums of
the weights, of weight times symbol and of weight times squared symbol
magnitude over the two-dimensional grid, the posterior mean is m = S1/Z and
the variance is v = (Z S2 - ``|S1|^2``) / Z^2. One reciprocal q of
(Z S2 - ``|S1|^2``) / N0 gives both N0/v = Z^2 q and N0 m/v = Z S1 q.

The damping unit forms the new priors N0 lambda' = N0/v - N0/h2 and
N0 gamma' = N0 m/v - t N0/h2, damps them with the factor beta against the old
priors, keeps the old prior of a layer whose new precision is not positive,
bounds the precision and writes the result back scaled by N0, so that the
array forms A and b without a multiply.

Iteration 1 uses the constant priors gamma = 0 and lambda = 1/Es = 1 (every
constellation is normalized to unit energy) and reads no store. Damping of
iteration 1 writes prior half 0, which iteration 2 reads, and damping of
iteration 2 writes half 1, which iteration 3 reads. Iteration 3 runs the array
and the cavity unit only, and the LLR unit forms max-log LLRs from its cavity
values.

2.2 Numeric limits
------------------

The following table lists the numeric limits that bound the detector's
results. Each one is part of the function and is reproduced exactly by the
reference model. Every other intermediate value saturates at its format's
range without a flag (section 2.4).

=============================  =====================================  ===========================
Limit                          Rule                                   Flag
=============================  =====================================  ===========================
N0 floor                       N0 code below 2,048 (2^-13) is raised  no
Pivot clamp                    pivot d_j below 2^-8 is raised         yes
Reciprocal saturation          input code below 16 is raised to 16    no
Posterior collapse             X below 16 is raised to 16             no
Posterior scale                K1 and K2 shifted together to fit      no
Reciprocal of a huge value     a result shifted past its width is 0   no
Cavity factor floor            u below 2^-8 is raised                 yes
Filter diagonal floor          P below 2^-8 is raised before its      yes
                               reciprocal
N0/h2 floor                    N0/h2 below 2^-8 is raised             yes
N0/h2 ceiling                  N0/h2 saturates below 128              no
Prior precision cap            N0 lambda at most max(15 G_ii, N0),    no
                               and G_ii + N0 lambda below 8
Positivity guard               new precision not positive keeps old   no
LLR saturation                 LLR codes within [-127, +127]          no
=============================  =====================================  ===========================

The flag is carried with each layer through the stores and reported in the LLR
beat of that layer (interface specification, section 3.2). It tells that some
clamp or saturation acted on the subcarrier's factorization or on the layer in
any iteration.

The LLR saturation sets no flag. From release 2.1 it is reported in the beat
by a clip marker of its own instead (section 2.4).

The prior precision cap keeps 1 - P_ii N0 lambda_i at or above about 1/16 on
a diagonal channel, so that the cavity factor u keeps at least nine
significant bits at 13 fraction bits. Without it a confident layer on an
ordinary channel (G = I, N0 = 0.1, QPSK) drives N0 lambda in floating point to about 52,000 and
u to one rounding step. When the cap acts, the precision and the mean term are
shifted right together, so the prior mean gamma/lambda is kept. The cap also
keeps G_ii + N0 lambda below half the range of A, so that b = y + N0 gamma
stays within range for a prior mean on any constellation level.

A posterior that collapses onto one constellation point is an ordinary
outcome at high SNR, so its raised X and the common shift of K1 and K2 set no
flag. The common shift makes K2 and both parts of K1 fit their formats, so it
keeps the posterior mean K1/K2, and the prior cap then bounds the precision.

2.3 Number formats
------------------

Values are two's complement integers with an implied binary point. The table
gives every format on a unit boundary. ``Qm.f`` is signed with m integer and f
fraction bits, ``UQm.f`` unsigned.

================  ==========  ===========================================
Quantity          Format      Notes
================  ==========  ===========================================
G entry           Q3.12       16-bit real and imaginary parts
y entry           Q11.20      32-bit real and imaginary parts
N0                UQ8.24      32 bits
Lane values       Q4.13       18 bits (A, b, L, M, w, mu)
P_ii              UQ5.13      18 bits
N0 lambda         UQ4.13      17 bits used, 18-bit field
N0 gamma          Q4.13       18 bits per part
t                 Q4.13       18 bits per part
N0/h2 (ih)        UQ7.13      20 bits
1/h2 (g)          UQ16.8      24 bits
g log2(e) (gl)    UQ16.8      24 bits
Weights           UQ1.15      16 bits plus the value 32,768
K1 = N0 m/v       Q7.13       20 bits per part
K2 = N0/v         UQ7.13      20 bits
LLR               Q5.2        8 bits, within [-127, +127]
beta              UQ1.7       8 bits, 128 is 1.0, codes above 128 act as 128
================  ==========  ===========================================

Release 1.2 changed the LLR from Q6.1 to Q5.2, the input format of the
channel decoder, as an ECO on release 1.1's layout. From release 2.0 the RTL
holds Q5.2 (section 6). The following table compares the formats. Every
other format is the same in all releases.

=========  ======  ==========  ============  ========================
Release    Format  Step        Range         Rounding of diff g
=========  ======  ==========  ============  ========================
1.1        Q6.1    0.5         +-63.5        ``rnd(diff g, 20)``
1.2, 2.0   Q5.2    0.25        +-31.75       ``rnd(diff g, 19)``
=========  ======  ==========  ============  ========================

2.4 Arithmetic
--------------

The reference model (``model/epd_model.py``) and the RTL compute exactly the
following integer procedure. ``rnd(x, n)`` adds 2^(n-1) and shifts right
arithmetically by n for n > 0, returns x for n = 0 and shifts left by -n for
n < 0. ``sat(x, w)`` clamps to the signed w-bit range and ``usat(x, w)`` to
[0, 2^w - 1]. Operations on complex values apply to both parts. A product is
always exact before its rounding. ``cmul(a, b)`` is a b and ``cmulc(a, b)`` is
a conj(b).

Reciprocal. The unit returns a 16-bit mantissa r and a shift n with
1/x = r 2^-(16+n)::

    recip(x):                               # 0 <= x < 2^32
        flag = x < 16
        if flag: x = 16
        n   = bit_length(x) - 1             # 4 .. 31
        xm  = (x << (31 - n)) >> 16         # 2^15 <= xm < 2^16
        y0  = SEED[(xm >> 9) & 63]          # SEED[i] = round(2^24 / (2^15 + 512 i + 256))
        e   = 2^24 - xm * y0
        r   = min((y0 << 7) + ((y0 * e) >> 17), 65535)
        return r, n, flag

Job set-up in the array. The Gram matrix is read as its lower triangle
g[i][k], i >= k. The ingress writes each lower entry as the conjugate of the
upper entry that it received, with the imaginary part saturated to 16 bits
(-(-32768) is written as 32767)::

    n0  = max(N0, 2048)                     # at ingress
    lp1 = usat(rnd(n0, 11), 17)             # N0 lambda of iteration 1
    iteration 1:   lp[i] = lp1,  gp[i] = 0,  flag_in[i] = 0
    iterations 2, 3: lp, gp, flag_in read from the prior stores
    A[i][i] = sat(2 g[i][i].re + lp[i], 18)      # imaginary part 0
    A[i][k] = 2 g[i][k]                          # i > k, g[i][k] = conj(g[k][i])
    b[i]    = sat(rnd(y[i], 7) + gp[i], 18)
    gd[i]   = 2 g[i][i].re
    r0, n0s, _ = recip(n0)
    r0l = rnd(r0 * 23637, 14)                    # log2(e) in Q1.14
    flag[i] = flag_in[i]

Factorization, forward elimination of b and of the identity (M = L^-1)::

    for j in 0 .. 7:
        d = A[j][j].re
        if d < 32: d = 32; pclamp = 1            # pclamp starts at 0
        r, n, _ = recip(d)
        q[j] = usat(rnd(8192 r, n + 3), 18)             # 1/d_j
        rr[j], nn[j] = r, n
        w[j] = sat(rnd(b[j] r, n + 3), 18)              # z_j / d_j
        for i in j+1 .. 7:
            L[i] = sat(rnd(A[i][j] r, n + 3), 18)
        for i in j+1 .. 7:
            for k in j+1 .. i-1:
                A[i][k] = sat(rnd(8192 A[i][k] - cmulc(L[i], A[k][j]), 13), 18)
            A[i][i].re = sat(rnd(8192 A[i][i].re - cmulc(L[i], A[i][j]).re, 13), 18)
            b[i] = sat(rnd(8192 b[i] - cmul(L[i], b[j]), 13), 18)
            M[i][j] = sat(-L[i], 18)
            for c in 0 .. j-1:
                M[i][c] = sat(rnd(8192 M[i][c] - cmul(L[i], M[j][c]), 13), 18)

Every update of step j reads column j of A, b[j] and row j of M, which step j
does not write, so the order of the updates within a step is free.

Filter diagonal and mean::

    for i in 0 .. 7:
        sp = 8192 q[i]
        sm = 8192 w[i]
        for k in i+1 .. 7:
            N  = sat(rnd(M[k][i] rr[k], nn[k] + 3), 18)
            sp = sp + M[k][i].re N.re + M[k][i].im N.im
            sm = sm + cmulc(w[k], M[k][i])
        P[i]  = usat(rnd(sp, 13), 18)
        mu[i] = sat(rnd(sm, 13), 18)
        flag[i] = flag[i] or pclamp

Cavity, per layer::

    e  = P lp
    u  = rnd(2^26 - e, 13)
    if u < 32: u = 32; flag = 1
    if P < 32: pc = 32; flag = 1  else pc = P
    rp, np, _ = recip(pc)
    ru, nu, _ = recip(u)
    ip = usat(rnd(8192 rp, np + 3), 20)                 # 1/P
    ih = ip - lp
    if ih < 32: ih = 32; flag = 1
    nm = sat(rnd(8192 mu - P gp, 13), 18)
    t  = sat(rnd(nm ru, nu + 3), 18)
    g  = usat(rnd(ih r0, n0s - 3), 24)
    gl = usat(rnd(ih r0l, n0s - 3), 24)

Moment, per layer of iterations 1 and 2. LEVELS and SQUARES are given in
section 2.5::

    for each dimension D in (re, im):
        for each level k:
            delta = t.D - LEVELS[k]
            dist  = usat(rnd(delta * delta, 13), 18)
            x[k]  = min(rnd(dist gl, 15), 65535)
        e[k] = x[k] - min(x)
        w[k] = 0 if (e[k] >> 6) >= 16 else EXP2[e[k] & 63] >> (e[k] >> 6)
                                        # EXP2[f] = round(32768 * 2^(-f/64))
        Z[D]  = rnd(sum(w), 3)                               # UQ.12
        S1[D] = rnd(rnd(sum(w[k] LEVELS[k]), 13), 3)         # Q.12
        S2[D] = rnd(rnd(sum(w[k] SQUARES[k]), 13), 3)        # UQ.12
        V[D]  = max(Z[D] S2[D] - S1[D] S1[D], 0)             # Q.24
        V[D]  = rnd(V[D], 12)                                # Q.12
    Y[re] = rnd(rnd(Z[im] Z[im], 12) r0, 16)
    Y[im] = rnd(rnd(Z[re] Z[re], 12) r0, 16)
    X  = usat(rnd(Y[re] V[re] + Y[im] V[im], n0s - 22), 32)  # (Z S2 - |S1|^2)/N0, UQ.22
    X  = max(X, 16)
    rq, nq, _ = recip(X)
    ZZ = rnd(Z[re] Z[im], 12)
    Z2 = rnd(ZZ ZZ, 12)
    J  = (rnd(S1[re] Z[im], 12), rnd(S1[im] Z[re], 12))
    ZJ = rnd(ZZ J, 12)
    K2w = rnd(Z2 rq, nq - 7)                                 # unbounded
    K1w = rnd(ZJ rq, nq - 7)
    s = 0
    while (K2w >> s) > 2^20 - 1 or sat(K1w >> s, 20) != (K1w >> s): s = s + 1   # either part
    K2 = K2w >> s
    K1 = K1w >> s

Damping, per layer of iterations 1 and 2::

    TI   = sat(rnd(t ih, 13), 20)
    Ln   = K2 - ih
    Gn   = K1 - TI
    bet  = min(beta, 128)
    if Ln <= 0:  Ld = lp;  Gd = gp
    else:
        Ld = rnd(bet Ln + (128 - bet) lp, 7)
        Gd = rnd(bet Gn + (128 - bet) gp, 7)
    cap = min(max(15 max(gd, 0), lp1), 65535 - max(gd, 0))
    s = 0
    while (Ld >> s) > cap: s = s + 1
    Ld = Ld >> s
    Gd = sat(Gd >> s, 18)

LLR, per layer of iteration 3, from the cavity store. BITS[mod][k][p] is bit p
of the level k of one dimension (section 2.5)::

    for each dimension D:
        for each level k: dist[k] = usat(rnd((t.D - LEVELS[k])^2, 13), 22)
        for each bit p of the dimension:
            diff = min(dist[k], bit p of k is 1) - min(dist[k], bit p of k is 0)
            llr  = max(min(rnd(diff g, 19), 127), -127)

LLR b_(2p) belongs to the real dimension and b_(2p+1) to the imaginary one,
which is the bit order of 3GPP TS 38.211, section 5.1. A positive LLR favours
the bit value 0. Because rnd rounds half up, a product exactly half a step
below -k rounds to -k (-2.5 codes give -2). A product of +127.5 codes
therefore saturates, while -127.5 codes round to -127 and only a larger size
saturates on the negative side.

From release 2.1 the beat of each layer carries a clip marker, which is 1
when the saturation acted on at least one of its six fields::

    clip = 1 if |rnd(diff g, 19)| > 127 for any of b_0 .. b_5 else 0

A field that the modulation lacks has diff = 0 and never sets it. The LLR
unit ORs the two clamp selects of each of the layer's three product cycles
into one register beside the beat registers, which is written with the beat
into bit 54 of the LLR store and reaches ``llr_tdata[54]`` through bit 54 of
the skid and output registers. Releases up to 2.0 send 0 in that bit. The
fields, the flag, the schedule, the latency and the throughput are the same
in both.

2.5 Constellations
------------------

The table gives the levels of one dimension as Q4.13 codes, ordered from the
most negative, with their squares (``rnd(level^2, 13)``) and their bits. The
bit string lists b_0, b_2, b_4 of the real dimension (b_1, b_3, b_5 of the
imaginary one).

==========  ====  ==================================================================
Modulation  Code  Levels, squares and bits (k = 0 .. K-1)
==========  ====  ==================================================================
QPSK        0     -5793 (4097, 1), 5793 (4097, 0)
16-QAM      1     -7772 (7374, 11), -2591 (819, 10), 2591 (819, 00), 7772 (7374, 01)
64-QAM      2, 3  -8848 (9557, 111), -6320 (4876, 110), -3792 (1755, 100),
                  -1264 (195, 101), 1264 (195, 001), 3792 (1755, 000),
                  6320 (4876, 010), 8848 (9557, 011)
==========  ====  ==================================================================

Code 3 is reserved and detects as 64-QAM. The levels are round(a 8192 / sqrt(Es))
with Es of 2, 10 and 42.

2.6 Accuracy against floating point
-----------------------------------

The reference model also holds a floating-point EP detector with the same
damping, guard and cap. The comparison of the fixed-point LLRs with it on
random channels is given in section 9, with the command that produced it.

3 Clocks, resets and modes
==========================

The design has two clocks. Setup uncertainty is 28 ps and hold uncertainty
8 ps on both in both modes, with 5% on-chip variation on cells and nets.
Setup is signed off at SS 0.63 V 100 C and hold at SS and FF.

The following table lists the clocks.

==========  ===========  ===========  ============  ==============================
Clock       Source port  func period  shift period  Relation
==========  ===========  ===========  ============  ==============================
clk         clk          0.943 ns     10 ns         main clock
ring_clk    ring_clk     8 ns         10 ns         asynchronous to clk
==========  ===========  ===========  ============  ==============================

The modes are ``func`` (scan_en held at 0) and ``shift`` (scan_en held at 1).

3.1 Resets
----------

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are asynchronous and active low, and each enters through a two-flop
synchronizer (``epd_sync``). Every other register is a plain flip-flop, and
one with a reset takes the synchronized reset synchronously. A clock gate
whose registers have a reset ORs the synchronized reset into its enable, so
that the reset reaches them through the gate. A storage group without reset
needs no such term (section 3.3).

The stream handshake outputs ``gram_tready`` and ``llr_tvalid`` are the AND of
a register and the inverted synchronized reset, so they fall in the same cycle
as the synchronized reset asserts. No transfer completes on either stream while
the logic behind it is in reset.

The following table gives the minimum reset lengths. A shorter pulse is not
supported.

============  ===========================  ========================================
Reset         Minimum length               Covers
============  ===========================  ========================================
rst_n         32 clk cycles                synchronizer (2), clock-gate latch (1),
                                           deepest reset fan-out register (2), and
                                           at power-up the ring side's reset of its
                                           request (3 ring_clk cycles)
ring_rst_n    8 ring_clk cycles            synchronizer (2), ring stage and frame
                                           state (2), margin
============  ===========================  ========================================

At power-up both resets are asserted together. The clk side must not leave
reset before the ring side has reset its configuration request, because until
then the request is unknown and the clk side could take a configuration that
was never sent. The four-state reset simulation found this with a clk reset of
8 cycles, and 32 cycles cover it.

The configuration handshake needs no longer reset, because each side restarts
it on its own (section 3.2). This holds while the clk period is at most three
times the ring_clk period, so that a ring reset of minimum length outlasts
the clk side's capture of a request. Both modes meet it (a ratio of 0.12 in
func and 1.0 in shift).

3.2 Reset of one domain alone
-----------------------------

A reset of the clk domain alone empties every unit, the reorder store
bookkeeping and the skid buffers. Subcarriers in flight are lost and their LLR
packets are cut. A packet cut by the reset is recognized downstream by the
layer index starting again at 0. After the reset the clk side raises its
configuration request. The ring side answers with its current registers, and
``gram_tready`` stays low until that configuration has arrived.

A reset of the ring_clk domain alone returns the ring registers to their
defaults (every layer QPSK, beta 64) and clears the ring stage. Ring words that
pass through the slice during the reset are dropped. This also drops words
bound for the slices after it, because the ring has no flow control. After the
reset the ring side sends its default registers to the clk domain. Frames
already accepted keep the configuration that they sampled.

A reset of either domain during a configuration transfer leaves the clk domain
with the old or the new configuration complete, never a mix.

3.3 Clock gates
---------------

Every clock gate is an ``epd_clock_gate``, which holds the kit's latch-based
clock-gate cell, and every gate sits in the clk domain. ring_clk has no gate.
There are two kinds of gate. A unit gate, ``u_clock_gate``, clocks a whole
lane or the whole cavity, moment or damping unit and is open while the unit
is active. A fine gate, ``u_gate_<group>`` with the gated clock
``<group>_clk``, clocks one group of at least 8 flops that are written
together, and is open in exactly the cycles in which the group is written.
Release 3.0 adds the fine gates. Behind a fine gate every register is written
on each edge of the gated clock, so synthesis builds no hold multiplexer for
it. Where a group takes data from several sources, the data multiplexer
remains.

The following rules hold for every gate:

- Its clock input is the ungated ``clk`` of its module, never the output of
  another gate, so gates are one level deep. The fine gates of a lane take
  the lane's ``clk`` input, not the output of the lane's unit gate.
- Its test enable is ``scan_en``, so every gate is open in the shift mode.
- A fine gate's enable is exactly its group's write condition, with no
  unit-activity term.
- A gate whose registers have a reset ORs the synchronized ``reset`` into its
  enable. The unit gates have this term. No fine group has a reset, so no
  fine enable has it.
- A fine gate's enable is a register or one level of decode from registers.
  Where a write condition comes from a deeper condition, a new register forms
  it one cycle ahead from the state that precedes it, so that no latency,
  schedule or throughput changes. The write data is never delayed to suit
  the enable. Six fine gates take a handshake through another unit
  (section 3.10).

The following table counts the gates and the flops behind them by unit. The
flops are RTL bits. Synthesis of this RTL by ``make synth`` removes a few
unused and constant bits and keeps 10,480 flops behind fine gates, 6,410
behind unit gates, 1,810 on the ungated clk and 94 on ring_clk (final
netlist of run *Shared slots*).

======================  ==========  ============  ==========  ============  =======
Unit                    Fine gates  Flops behind  Unit gates  Flops behind  Section
                                    fine gates                unit gates
======================  ==========  ============  ==========  ============  =======
Lane, each of three     76          2,451         1           1,125         3.5
Ingress                 10          1,227         0           0             3.6
Scheduler               8           576           0           0             3.7
LLR unit                48          897           0           0             3.8
Inversion array         6           470           0           0             3.9
Cavity                  0           0             1           1,167         3.4
Moment                  0           0             1           1,257         3.4
Damping                 0           0             1           626           3.4
Total                   300         10,523        6           6,425
======================  ==========  ============  ==========  ============  =======

In the register tables of sections 3.5 to 3.9, Flops gives the flops behind
one gate times the number of gates. Enable from gives the enable's source:
``register`` for a register output, ``decode`` for one level of decode from
registers, ``ahead`` for one level of decode that uses a register forming the
condition a cycle ahead (listed with its unit), and ``handshake`` for the
exceptions of section 3.10. Indices are e for an entry, r and c for the row
and column of a T entry (e = r (r - 1) / 2 + c), and s for a slot.

3.4 Unit gates
--------------

The unit gates are those of release 2.1. Each of them clocks registers with
a reset, so each enable holds ``reset``. The following table lists them.

========  ============  =========  ==============================================  =====
Unit      Gate          Flops      Enable                                          Reset
========  ============  =========  ==============================================  =====
Lane      u_clock_gate  1,125 x 3  reset | has_run_job | has_load_job | job_valid  yes
Cavity    u_clock_gate  1,167      reset | active                                  yes
Moment    u_clock_gate  1,257      reset | active                                  yes
Damping   u_clock_gate  626        reset | active                                  yes
========  ============  =========  ==============================================  =====

The following table gives the term ``active`` of each of the three units.

========  ================================================================================
Unit      active
========  ================================================================================
Cavity    res_valid | front_valid | next_valid | back_running | product_valid |
          handoff_pending | cav_we | cl_valid | c_rsp_valid | tag_free_valid |
          (flight_count != 0) | (since_accept != 6) | (since_start != 6)
Moment    cm_valid | (since_accept != 6) | sum_pending | queue_valid | (k_at != 0) |
          post_we | md_valid
Damping   md_valid | (step != 0) | prior_we | cd_valid
========  ================================================================================

Behind the lane gate stay the lane's job state, the program fetch and
operation registers, the three pipeline stages, the prior staging entries,
the load counters and all but one of the enable registers of section 3.5.
Release 3.0 adds no fine gate to the cavity, moment and damping units, whose
registers already sit behind their unit gates. The cycle stamps and wait flags that these three
units keep on the ungated clk serve only the latency assertion of section 4.4,
and synthesis removes them.

3.5 Lane registers
------------------

Each lane has 76 fine gates over 2,451 of its 3,577 flops. The following
table lists them. The gates of an indexed group sit in the generate blocks
``g_r[e]``, ``g_t_row[r].g_t[c]``, ``g_b[e]``, ``g_d[e]`` and ``g_l[e]``.

===================  ==============================  ========  ==============================================  =====  ===========
Gate                 Registers                       Flops     Enable                                          Reset  Enable from
===================  ==============================  ========  ==============================================  =====  ===========
u_gate_load          load_parity_q, load_slot,       79        job_valid                                       no     handshake
                     load_iter, load_n0,
                     load_modulation, load_beta,
                     load_lp1
u_gate_run           run_parity, run_slot,           47        has_load_job & loads_complete & !running        no     ahead
                     run_iter, run_modulation,
                     run_beta, run_lp1
u_gate_pivot         pivot_x, pivot_index,           29        gram_loaded_rows[0] & gram_loaded_words[0] |    no     ahead
                     pivot_select                              s3_valid & s3_pivot
u_gate_r             entry_mantissa, entry_shift of  21 x 8    recip_valid & !recip_valid_kind &               no     ahead
                     reciprocal e                              pivot_select[e]
u_gate_r0            run_r0, run_n0s                 21        recip_valid & recip_valid_kind                  no     decode
u_gate_sp            sp_acc                          40        s2_sp_write                                     no     ahead
u_gate_sm            sm_re_acc, sm_im_acc            80        s2_sm_write                                     no     ahead
u_gate_gram_load     gram_loaded_row,                69        gram_pending                                    no     register
                     gram_loaded_word,
                     gram_loaded_data
u_gate_mf_load       mf_loaded_odd, mf_loaded_data   65        mf_pending                                      no     register
u_gate_t             entry_re, entry_im of T entry   36 x 28   s3_valid & s3_tb_write[e] |                     no     ahead
                     e                                         gram_loaded_rows[r] & gram_loaded_words[c /
                                                               2] | copy_write[c]
u_gate_b             entry_re, entry_im of B entry   36 x 8    s3_valid & (s3_tb_write[28 + e] |               no     ahead
                     e                                         s3_bb_write[e]) | mf_loaded_rows[e]
u_gate_d             entry_d of D entry e            18 x 8    s3_valid & (s3_da_write[e] | s3_db_write[e]) |  no     ahead
                                                               gram_loaded_rows[e] & gram_loaded_words[e / 2]
u_gate_gd            entry_gd of GD entry e          18 x 8    gram_loaded_rows[e] & gram_loaded_words[e / 2]  no     ahead
u_gate_l             entry_re, entry_im of L entry   36 x 7    s3_valid & (s3_la_write[e] | s3_lb_write[e])    no     decode
                     e, 1 to 7
u_gate_r0l           run_r0l                         17        s3_valid & (s3_r0l_a | s3_r0l_b)                no     decode
===================  ==============================  ========  ==============================================  =====  ===========

The load descriptor's enable ``job_valid`` is the array's dispatch strobe
for the lane, which also opens the lane gate (section 3.10). ``recip_valid``
and ``recip_valid_kind`` come from the lane's response registers in the array
(section 3.9). The following table lists the enable registers that release 3.0
adds to a lane. Each of them sits behind the lane gate, except
``pivot_select``, which is written with the pivot request.

=================  ====  ======================================================  ==========================
Register           Bits  Holds                                                   Serves
=================  ====  ======================================================  ==========================
copy_write         7     one-hot column of the copy of L into M, set as the      u_gate_t
                         copy word is fetched and cleared as it issues
gram_loaded_rows   8     one-hot row of the loaded Gram word, 0 while none is    u_gate_t, u_gate_d,
                         loaded                                                  u_gate_gd, u_gate_pivot
gram_loaded_words  4     one-hot word of the loaded Gram word                    u_gate_t, u_gate_d,
                                                                                 u_gate_gd, u_gate_pivot
mf_loaded_rows     8     one-hot row of the loaded matched-filter word, 0 while  u_gate_b
                         none is loaded
loads_complete     1     all 20 Gram and 8 matched-filter words of the loaded    u_gate_run
                         job are written
s2_sp_write        1     s1_valid & (s1_kind == KIND_PT), the diagonal sum       u_gate_sp
                         strobe of stage 2
s2_sm_write        1     s1_valid & (s1_kind == KIND_MT), the mean sum strobe    u_gate_sm
                         of stage 2
pivot_select       8     one-hot index of the requested pivot                    u_gate_r
=================  ====  ======================================================  ==========================

A copy word writes sat(-L) into T column c. Its strobe ``copy_write[c]`` is
set as the word is fetched, because a stall is known too late for a gate
enable, so a copy word that waits for a reciprocal keeps the gates of column c
open and rewrites the column on every waiting cycle, last on its issue cycle.
No operation reads T column c before the copy word issues, so the results and
the schedule are unchanged. Of the seven copy words only the scale word at
program address 69, which copies column 1, can wait.

3.6 Ingress registers
---------------------

The ingress has 10 fine gates over 1,227 flops, listed in the following
table. The beat buffer's gates sit in ``g_gram_beat[w]``, and word w holds
beat w + 1 of the message.

===================  ==============================  ========  ==============================================  =====  ===========
Gate                 Registers                       Flops     Enable                                          Reset  Enable from
===================  ==============================  ========  ==============================================  =====  ===========
u_gate_gram_beat     data of beat word w             128 x 9   gram_beat_write[w]                              no     ahead
u_gate_subcarrier    sc_slot, sc_tag, sc_n0,         75        write_finish & !gram_we & !mf_we                no     decode
                     sc_modulation, sc_beta
===================  ==============================  ========  ==============================================  =====  ===========

The store decode of a beat is too deep for a gate enable, so
``gram_beat_write[8:0]``, a new register with a reset, forms it a cycle ahead
from the next skid head, the next parser state and a skid write of the same
cycle. An assertion holds ``gram_beat_write[w]`` equal to store_gram & (beat ==
w + 1) in every cycle.

3.7 Scheduler registers
-----------------------

The scheduler has 8 fine gates over 576 flops, listed in the following
table. They sit in ``g_slot[s]``, and the enable decodes the ingress's event
registers (section 3.6).

===================  ==============================  ========  ==============================================  =====  ===========
Gate                 Registers                       Flops     Enable                                          Reset  Enable from
===================  ==============================  ========  ==============================================  =====  ===========
u_gate_slot          tag, n0, modulation, beta of    72 x 8    sc_valid & (sc_slot == s)                       no     decode
                     slot s
===================  ==============================  ========  ==============================================  =====  ===========

3.8 LLR unit registers
----------------------

The LLR unit has 48 fine gates over 897 flops, listed in the following
table. The indexed gates sit in ``g_entry[e]``, ``g_slot[s]`` and
``g_pair[e]``, where e of a beat pair is its position in the beat.

===================  ==============================  ========  ==============================================  =====  ===========
Gate                 Registers                       Flops     Enable                                          Reset  Enable from
===================  ==============================  ========  ==============================================  =====  ===========
u_gate_entry         entry_tag[e]                    16 x 32   reserve_valid & (reserve_pointer == e)          no     handshake
u_gate_slot          slot_entry[s],                  21 x 8    reserve_valid & (reserve_slot == s)             no     handshake
                     slot_modulation[s]
u_gate_read          read_slot, read_layer,          8         (queue_count != 0) & (start_gap == 0) & !reset  no     decode
                     read_modulation
u_gate_capture       capture_t_re, capture_t_im,     75        read_pending                                    no     register
                     capture_near_re,
                     capture_near_im, capture_g,
                     capture_flag, capture_slot,
                     capture_layer,
                     capture_modulation
u_gate_back          back_g, back_flag, back_slot,   33        issue_active & (issue_step == 3)                no     decode
                     back_layer, back_modulation
u_gate_nearest       nearest_re, nearest_im          44        distance_valid & (distance_step == 0)           no     decode
u_gate_pair          beat_pair[e]                    16 x 3    product_valid & (product_position == e), with   no     decode
                                                               product_position[1] in place of the compare
                                                               for e = 2
u_gate_beat          beat_flag, beat_slot,           9         difference_valid & (difference_position == 2)   no     decode
                     beat_layer, beat_modulation
===================  ==============================  ========  ==============================================  =====  ===========

The enable of ``u_gate_read`` is the layer start ``layer_start``, which also
strobes the cavity store read. Its !reset term belongs to that strobe, and the
read group itself has no reset.

3.9 Inversion array registers
-----------------------------

The inversion array has 6 fine gates over 470 flops, listed in the
following table. The response gates sit in ``g_response[l]``, one for each
lane l.

===================  ==============================  ========  ==============================================  =====  ===========
Gate                 Registers                       Flops     Enable                                          Reset  Enable from
===================  ==============================  ========  ==============================================  =====  ===========
u_gate_response      response_kind[l],               22 x 3    a_rsp_valid & (a_rsp_tag[2:0] == l)             no     decode
                     response_r[l], response_n[l]
u_gate_emit          emit_prior_needed,              148       emit_start = head_ready & (!emit_valid |        no     handshake
                     emit_parity, emit_slot,                   emit_move)
                     emit_layer, emit_iter, emit_p,
                     emit_mu_re, emit_mu_im,
                     emit_gd, emit_lp1, emit_r0,
                     emit_n0s, emit_r0l,
                     emit_modulation, emit_beta,
                     emit_pclamp
u_gate_prior         emit_prior_lp, emit_prior_gp,   55        emit_prior_capture = emit_valid &               no     handshake
                     emit_prior_flag                           emit_prior_fresh & !emit_move
u_gate_result        res_parity, res_slot,           201       emit_move = emit_valid & (!emit_prior_needed |  no     handshake
                     res_layer, res_iter, res_p,               emit_prior_fresh | emit_prior_held) &
                     res_mu_re, res_mu_im, res_lp,             (!res_valid | res_ready)
                     res_gp_re, res_gp_im, res_gd,
                     res_lp1, res_r0, res_n0s,
                     res_r0l, res_modulation,
                     res_beta, res_flag
===================  ==============================  ========  ==============================================  =====  ===========

The emit stage takes a layer result from the head lane and holds it until
the result register is free and the layer's prior words have arrived. The
prior capture has no emit_start term, because a stage that waits is never
started in the same cycle. The stage flags ``emit_valid``,
``emit_prior_fresh`` and ``emit_prior_held`` stay on the ungated clk.

3.10 Enables from a handshake
-----------------------------

Six fine gates take an enable that is a handshake through another unit
rather than a register or one level of decode. They are exceptions to the
rule of section 3.3 and are listed in the following table.

=================  ===============  ========================================  ========================================
Gate               Unit             Enable                                    Depends in the same cycle on
=================  ===============  ========================================  ========================================
u_gate_load        lane             job_valid, the array's dispatch           the lanes' job_ready, selected by the
                                    (job_valid & job_ready) for this lane     array's dispatch pointer
u_gate_entry       LLR unit         reserve_valid = job_valid & job_ready &   the array's job_ready
                                    (job_iter == 3) in the scheduler
u_gate_slot        LLR unit         reserve_valid, as above                   the array's job_ready
u_gate_emit        inversion array  emit_start                                the head lane's result count and the
                                                                              cavity's res_ready, through emit_move
u_gate_prior       inversion array  emit_prior_capture                        the cavity's res_ready, through
                                                                              emit_move
u_gate_result      inversion array  emit_move                                 the cavity's res_ready
=================  ===============  ========================================  ========================================

Each of these conditions depends on another unit's ready in the same cycle,
so no register can form it a cycle ahead. The data that the group takes is
valid in that cycle only, because its source can change at the next edge, and
the data cannot be delayed without adding latency to the job dispatch, the
reservation or the array-to-prior-write path of section 4.4. These enable
paths are timed to the gates' clock pins by sign-off, as every enable path
is.

3.11 Registers on the ungated clock
-----------------------------------

The stream skid registers and the port registers stay on the ungated clk.
They take a beat in the very cycle in which their unit wakes, so a gate opened
by the unit would miss it, and an enable built from the stream handshake would
start its path at a port. They also form the port register group, which is
balanced within 25 ps of the mean clock arrival. The following table lists
them.

========  ==============================================  =====  ========================================
Unit      Registers                                       Flops  Role
========  ==============================================  =====  ========================================
Ingress   skid_entry[0:1] (gram_tuser, gram_tlast,        264    Gram stream skid buffer, takes the
          gram_tdata), skid_write_pointer,                       gram_* ports
          skid_read_pointer, skid_count
Ingress   ready                                           1      drives gram_tready
LLR       skid_data, skid_last, skid_tag, skid_valid      73     LLR stream skid buffer
LLR       out_data, out_last, out_tag, out_valid          73     drive llr_tdata[54:0], llr_tlast,
                                                                 llr_tuser and llr_tvalid
========  ==============================================  =====  ========================================

The following registers also stay on the ungated clk:

- In the ingress, the parser, framing and writer state, the Gram write
  registers, which are written on every cycle, and the header fields (49
  flops), the matched-filter write (71), the writer's subcarrier fields (52)
  and the frame's configuration (24). These four keep their hold multiplexers,
  and their write conditions are parser decisions on the skid head of the same
  cycle.
- In the scheduler, the issue pointers, the slot scoreboard with its prior
  counts (64 flops) and the job output registers (78). Their
  writes and clears are decoded from the issue decision, which depends on the
  array's combinational ``job_ready``.
- In the LLR unit, the pipeline stages, which are written on every cycle, the
  reservation and stream bookkeeping and the layer queue, whose entries are 6
  flops each.
- In the inversion array, the stage flags, the response valids, the dispatch
  and head pointers, and the arbiters.
- The reciprocal unit and the clk side of the configuration crossing, which
  have no gate.

4 Units and schedule
====================

4.1 Units
---------

The following table lists the units. The lane count is the package parameter
``LANES`` in ``epd_pkg``.

=================  =====================  =====================================================
Unit               Module                 Function
=================  =====================  =====================================================
Ingress            epd_ingress            Gram stream skid buffer, message parsing, framing,
                                          Hermitian expansion into the Gram bank,
                                          matched-filter writes, N0 floor
Scheduler          epd_scheduler          job issue, per-slot scoreboard
Inversion array    epd_inv_array          job dispatch to lanes, store reads, result output
MAC lane           epd_cmac_lane          one job at a time, LDL^H factorization, diagonal
                                          and mean
Reciprocal         epd_recip              pipelined 1/x for the array, cavity and moment
Cavity             epd_cavity             cavity mean and variance per layer
Moment             epd_moment             posterior moments per layer and modulation
Damping            epd_damping            new priors, damping, guard, cap, write-back
LLR                epd_llr                max-log LLRs, reorder store, LLR stream skid buffer
Ring node          epd_ring_node          ring stage and configuration registers (ring_clk)
Crossing           epd_cfg_sync           moves one complete configuration into clk
Wrappers           epd_sram_sp,           macros, clock gates and synchronizers
                   epd_sram_2p,
                   epd_clock_gate,
                   epd_sync
=================  =====================  =====================================================

4.2 Frames, slots and jobs
--------------------------

A subcarrier is held in one of eight slots from its acceptance until its LLRs
are written to the LLR store. The ingress takes the slots in turn, 0 to 7 and
again from 0, whatever the frames, and takes a message only into a free slot.
A job is one EP iteration of one slot. Each iteration issues over the slots in
the order of arrival. Of the jobs whose inputs are complete (section 4.5), the
scheduler issues iteration 3 first, then iteration 2, then iteration 1.

A frame is up to eight subcarriers that share one configuration. A frame
closes when:

- its eighth subcarrier is accepted,
- a subcarrier with the last-of-burst flag is accepted,
- a message with the first-of-burst flag arrives while the frame is open (the
  frame closes before the new subcarrier is placed in a new frame),
- a message is dropped by the ingress,
- no Gram beat, dropped beats included, has been transferred for 1,024 clk
  cycles while the frame is open and no message is partly received.

A subcarrier is accepted when the ingress has checked its last beat. A
dropped message closes the frame only if the frame holds a subcarrier. The
configuration (modulation per layer and beta) is sampled when a frame's first
subcarrier is accepted and travels with each of its subcarriers, so a ring
write never changes a frame in flight. A subcarrier's jobs need not wait for
its frame to close, and a frame of any size keeps the lanes busy (section
4.3).

4.3 Lanes and throughput
------------------------

Each lane runs one job from its loads to its eight layer results. The array
gives jobs to the lanes strictly in turn, so that lanes finish in order. A
lane runs a fixed program of 244 issue cycles, which its generator
(``scripts/epd_lane_program.py``) proves free of read-after-write and
write-after-read hazards under any stall. M replaces the columns of A as the
factorization passes them, w replaces b, and the next job's Gram, matched
filter and prior words are loaded word by word into the storage that the
running job's results free. Several jobs overlap in the array, one per lane,
because the eight pivots of one factorization form a serial chain through the
reciprocal unit.

A job has 800/3 = 267 lane-cycles at any lane count, since with ``LANES``
lanes a job issues every 800/(3 LANES) cycles. The following table lists the
operations of one job. A lane-cycle retires one complex multiply-accumulate,
or in packed mode two complex-by-real products or two real parts of complex
products.

=============================================  ==========  ======  ===========
Operation                                      Count       Mode    Lane-cycles
=============================================  ==========  ======  ===========
Trailing update, off-diagonal                  56          full    56
Trailing update, diagonal (real part)          28          packed  14
Scaling of L by 1/d_j                          28          packed  14
Scaling of b by 1/d_j (w)                      8           packed  4
Forward elimination of b                       28          full    28
Forward elimination of the identity (M)        56          full    56
Negated copies M[i][j] = -L[i][j]              28          none    0
Scaling of M by 1/d_k (N)                      28          packed  14
Diagonal sums (real part)                      28          packed  14
Mean sums                                      28          full    28
Total                                                              228
=============================================  ==========  ======  ===========

The operations need 228 lane-cycles, but pairing losses in packed mode and the
set-up operations (w, r0l and the last layer's sums) give a program of 244
issue cycles. With the reload of the last words the lane period is 256 to 258
cycles, so a job leaves 9 to 11 of its 267 lane-cycles (about 4%) spare
(section 9.2).

The slots are shared by the frames (section 4.2), so the interval does not
depend on how the subcarriers are grouped into bursts. The following table
gives the interval that the bench measures at three lanes, with ``llr_tready``
high and no idle cycle on the Gram stream, from the bursts run's sweep of
unpadded bursts and from the workload run (run *Shared slots*).

==================================  =====================  ======================
Bursts                              Cycles a subcarrier    Lane-cycles
==================================  =====================  ======================
1 to 8 subcarriers, unpadded        256.00 at every size   768
Workload set, frames padded to 8    253.55                 761
==================================  =====================  ======================

The limit is 800 lane-cycles, 266.67 cycles a subcarrier at three lanes. The
workload run measures at acceptance from its third frame, where the eight
slots still hold subcarriers taken ahead of the lanes, so its figure lies
below the lane period.

4.4 Cavity-to-write-back path
-----------------------------

The path from a layer's result in the array's output register to the write of
its priors holds two reciprocals in series. The reciprocal returns a result 5
edges after the grant, so a result can be used 6 cycles after its request.
The following table gives the stages as built.

=========  =========================================================  ======
Unit       Stages                                                     Cycles
=========  =========================================================  ======
Cavity     entry and request of 1/P, P lp, u and request of 1/u,      11
           reciprocal, t = nm/u, g, gl and t ih
Moment     four level engines over four slots a layer, sums, V, X,    22
           request, reciprocal, Z2, ZJ, K2, K1 and common shift,
           post-store write
Damping    post-store read, operand registers, damping, guard, cap    5
           and shift, write
Total                                                                 38
=========  =========================================================  ======

The plan allowed the stage table 34 cycles, and the path as built takes 38
(section 9.2). The moment unit shares one multiplier over four slots a layer to stay within its area, which costs 6 cycles. The
requirement is 40 cycles, because a slot's next job issues eight job
intervals after its previous one and the array's job latency must leave that
many. An assertion in ``epd_damping`` checks the uncontended latency against
40 cycles in every bench run. The scheduler does not rely on it for
correctness (section 4.5). The three units sustain one layer every 6 cycles,
and the array delivers at most one every 10.7 cycles on average at three
lanes.

4.5 Scoreboard
--------------

A job issues only when its inputs are complete: the slot's Gram and
matched-filter words for iteration 1, the eight priors of the previous
iteration for iterations 2 and 3, and eight reserved words of the LLR store for
iteration 3. In the cycle in which another iteration 3 takes its entry, an
iteration 3 issues only if an entry stays free after that one, so that it
never waits in the job register ahead of iterations 1 and 2. A slot is taken again only after its LLRs are written to the LLR
store. Contention therefore costs throughput and never reads a stale value.
Backpressure on ``llr_tready`` fills the LLR store, stops iteration 3, holds
the slots, and reaches ``gram_tready`` once the next slot is not free.

4.6 Reciprocal unit
-------------------

The reciprocal unit accepts one request a cycle. It grants the array first,
because its pivots lie on the factorization's serial chain, and then the
older of the cavity and moment requests, the cavity on a tie. Results return
a fixed number of cycles after the grant, and every client accepts them
without backpressure.

4.7 Cell budget
---------------

The requirements estimate about 50,000 placed standard cells. The first
synthesis measured 166,000 cells at four lanes (run Trial synthesis), so
``LANES`` is 3, the lowest accepted count. Each lane holds one whole job in 3,524 flip-flops, so the
three lanes alone take about 60,000 cells. The planned size of the block is
therefore the count measured at three lanes. The following table gives it by
unit, rounded to 100, from the placed design of run Three lanes and the routed
design of run First route. Fill, tap and decap cells are not counted.

====================================  ============  ==================
Unit                                  Cells         Run
====================================  ============  ==================
Three lanes                           60,100        Three lanes
Moment                                19,200        Three lanes
LLR                                   7,500         Three lanes
Ingress                               6,800         Three lanes
Cavity                                6,100         Three lanes
Damping                               4,700         Three lanes
Scheduler                             3,500         Three lanes
Array control                         2,400         Three lanes
Reciprocal                            1,500         Three lanes
Ring node and crossing                300           Three lanes
Top level and buffers                 11,300        Three lanes
Macro wrappers and synchronizers      700           Three lanes
Placed total                          124,072       Three lanes
Hold and clock buffers after routing  about 6,000   First route
Routed total                          130,106       First route
Placed total, released design         125,830       Release 1.1
Routed total, released design         127,349       Release 1.1
Routed total, release 1.2 ECO         127,426       LLR Q5.2 ECO
====================================  ============  ==================

The released design holds the damping and moment rework of section 6 and
stitches its scan chains in clock leaf order, which cut the hold buffers
after routing from 5,346 BUFx2 to 2,495.

The count is an estimate in the requirements, so the design is neither padded
nor cut to meet it, and the placed count is not a sign-off item.

5 Memories
==========

The ten macros are the kit's fakeram and fakeregfile models. Each sits behind
its wrapper and is clocked by ``clk``. The kit ships no model for
fakeram7_128x64 and wrong ports in the fakeregfile models, so the project has
its own model of each macro type (``rtl/macros/``). The fakeram Liberty is a
typical view, so each macro carries a 10% derate and every figure that rests
on it is an estimate.

The following table lists the macros and their contents.

==========================  ===================  ===================================================
Instance                    Macro                Content and word layout
==========================  ===================  ===================================================
u_gram_bank0, u_gram_bank1  fakeram_256x64       Gram matrices, even slots in bank 0 and odd slots in
                                                 bank 1. Slot s, row r, word
                                                 c: address 32 s + 4 r + c holds entries (r, 2c) in
                                                 bits 31:0 and (r, 2c+1) in bits 63:32, each with the
                                                 real part in the low 16 bits.
u_llr_store                 fakeram_256x64       32 reorder entries of eight LLR beats, address
                                                 8 entry + layer, the beat's llr_tdata
u_mf_store                  fakeram7_128x64      matched filter, address 64 p + 8 slot + layer with p
                                                 the slot's parity,
                                                 real part in bits 31:0
u_prior_mean                fakeregfile_128x64   N0 gamma, address 64 half + 8 slot + layer, real
                                                 part in bits 17:0, imaginary in 35:18
u_prior_prec                fakeregfile_128x64   N0 lambda in bits 17:0, flag in bit 18
u_post_mean                 fakeregfile_64x64    K1, address 8 slot + layer, real in 19:0,
                                                 imaginary in 39:20
u_post_var                  fakeregfile_64x64    K2 in bits 19:0
u_cavity_mean               fakeregfile_64x64    t, real in 17:0, imaginary in 35:18
u_cavity_var                fakeregfile_64x64    g in 23:0, ih in 43:24, flag in 44
==========================  ===================  ===================================================

Unused bits are written as 0. A two-port read and write of one word in the
same cycle returns the old word. A single-port macro does one access a cycle.

6 Floorplan
===========

The RTL is frozen at commit af04630. At 52% starting utilization its netlist
gives a core of 259.902 by 162.540 um (42,244 um2, aspect 1.599) and a die of
264.222 by 166.860 um (44,088 um2). The bands, macro places and clock plan
are given in *Benxi-EPD floorplan and clocking*. After the freeze an RTL
change needs a written reason, such as a report, a review, a failing test or
a change that the customer asks for.

The following table lists the changes made after the freeze.

=========================================  ====================================================
Change                                     Reason
=========================================  ====================================================
Post-store read data registered in the     The worst setup path of every stage ran from the
damping unit, cap shift moved one step     read data of ``u_post_var`` through about 27 logic
later; the modulation travels with the     levels into ``u_damping.held_gd_re``, and the next
layer through the cavity; the moment       from ``u_moment.stage3_weight`` into
unit's fourth stage decodes its operand    ``u_moment.stage4_a1``. Placed setup slack went from
signs one stage early and leaves A1 and    -49 ps to +17 ps (run Timing margin). The
A2 as two part sums                        array-to-prior-write latency stays at 38 cycles.
LLR fields of ``llr_tdata`` in Q5.2 in     Release 1.2's request. The channel decoder across
place of Q6.1, rounded at bit 19 of        the cluster quantizes its input LLRs as Q5.2.
``diff g`` (section 2.3), from release     Release 1.2 made the change as an ECO on release
2.0                                        1.1's layout, and release 2.0 takes it into the
                                           RTL.
=========================================  ====================================================

7 Test
======

Every flip-flop except the synchronizers' first stages is scanned. There are
eight chains on clk and one on ring_clk, so no chain crosses clocks and no
lockup latch is needed. Scan flip-flops are swapped after the floorplan, and
chains are stitched by location after global placement. The scan ports stand
in the RTL with ``scan_out`` tied low until stitching.

Once the clock tree is built, each chain is stitched again in the order of
the leaf nets of its clock, keeping its flip-flops and its first and last
flip-flop. Shift paths between flip-flops of one leaf net see almost no skew
and need no hold buffer, so the hold repair that follows has far fewer shift
paths to mend (flow variable ``SCAN_ORDER``).

8 Sign-off
==========

The sign-off command is configured in ``signoff/benxi_epd.toml`` with the
modes ``func`` and ``shift``. The project's own scripts cover what it does
not measure. They are listed in the README.

9 Measured figures
==================

9.1 Accuracy against floating point
-----------------------------------

The fixed-point procedure of section 2.4 was compared with the floating-point
EP detector of the reference model on 1,000 random subcarriers a point (64x8
Rayleigh channels, G = H^H H / 64, beta 64) by
``python3 model/compare_float.py --count 1000 --threads 4 --check``. The Q5.2
columns come from that command on the model of commit 43e3d68, whose RTL
holds Q5.2 as releases 1.2 and 2.0 give it. The Q6.1 columns come from the
same command on the model of release 1.1 (commit 597be55). The following
table gives the bit error rates against the sent bits and the share of
fixed-point LLRs that saturate. The float BER is the same for both.

==========  =====  ================  ==================  ========  ==================
Modulation  SNR    Sign agreement    BER fixed           BER       Saturated LLRs
            (dB)   Q5.2     Q6.1     Q5.2      Q6.1      float     Q5.2      Q6.1
==========  =====  ================  ==================  ========  ==================
QPSK        0      98.42%   96.92%   1.69e-1   1.71e-1   1.69e-1   0.00%     0.00%
QPSK        10     99.99%   99.98%   1.00e-3   1.00e-3   8.75e-4   3.84%     0.00%
QPSK        20     100.00%  100.00%  0         0         0         100.00%   100.00%
16-QAM      10     99.43%   98.83%   6.85e-2   6.80e-2   6.83e-2   0.09%     0.00%
16-QAM      15     99.95%   99.91%   6.44e-3   6.41e-3   6.28e-3   23.38%    2.71%
16-QAM      20     100.00%  100.00%  0         0         0         82.86%    25.96%
64-QAM      15     99.38%   98.76%   7.24e-2   7.28e-2   7.21e-2   8.90%     0.37%
64-QAM      20     99.92%   99.84%   1.12e-2   1.12e-2   1.11e-2   33.87%    15.64%
64-QAM      25     100.00%  100.00%  2.08e-5   2.08e-5   2.08e-5   64.35%    41.48%
==========  =====  ================  ==================  ========  ==================

Every one of the 21 points of the run (0 to 30 dB in 5 dB steps for each
modulation) meets the model's limit of a fixed-point BER at most 1.5 times the
float BER plus 2e-3 in both formats. The finer step of Q5.2 leaves fewer LLRs
at 0, which raises the sign agreement at low SNR, and its smaller range
saturates more LLRs at high SNR. On the confident diagonal case (G = I,
N0 = 0.1, QPSK) no LLR has the wrong sign in either format. The mean LLR size
is 19.94 against 19.92 exact in Q5.2 and 20.01 against 19.99 in Q6.1, each
exact value clipped at the format's range.

9.2 Margins of the plan
-----------------------

The plan set three margins of its own beyond the requirements. They are not
requirements, and the built design misses each of them. The following table
records each margin with its measured value and the requirement that holds.

==============================  =================  ==========================  ====================  ===============
Margin                          Planned            Measured                    Requirement           Run
==============================  =================  ==========================  ====================  ===============
Lane-cycle spare of a job       10% of 267         about 4% (lane period 256   at most 800           First sign-off
                                                   to 258 cycles, 768          lane-cycles a
                                                   lane-cycles a subcarrier)   subcarrier
Stage table, array to prior     at most 34 cycles  38 cycles in the RTL        at most 40 cycles     First sign-off,
write, uncontended                                 (section 4.4), held to 40                         bench
                                                   by an assertion
Clock trunk to a single tap     pre-placed trunk,  left out: 304 to 322 ps of  insertion at most     First route
at the Gram channel             120 ps budget      insertion with the trunk,   350 ps, skew at most
                                                   296 to 310 ps without       80 ps
                                                   it; a trunk to several                            Clock trunk
                                                   taps reached 368.2 ps
                                                   against 354.1 ps
==============================  =================  ==========================  ====================  ===============
