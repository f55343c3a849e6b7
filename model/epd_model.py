#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# epd_model.py  Bit-exact integer model of the detector
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys

LAYERS        = 8
N0_FLOOR      = 2048
PIVOT_MIN     = 32
RECIP_MIN     = 16
CAVITY_MIN    = 32
LOG2E_Q14     = 23637
PRECISION_MAX = 65535
K_MAX         = (1 << 20) - 1

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

SEED = [((1 << 25) + divisor) // (2 * divisor) for divisor in range(32768 + 256, 65536, 512)]
EXP2 = [int(math.floor(32768.0 * 2.0 ** (-f / 64.0) + 0.5)) for f in range(64)]

LEVELS = {
    0: [-5793, 5793],
    1: [-7772, -2591, 2591, 7772],
    2: [-8848, -6320, -3792, -1264, 1264, 3792, 6320, 8848],
}

SQUARES = {
    0: [4097, 4097],
    1: [7374, 819, 819, 7374],
    2: [9557, 4876, 1755, 195, 195, 1755, 4876, 9557],
}

# Bit strings list b0, b2, b4 of the real dimension for each level.
BITS = {
    0: ["1", "0"],
    1: ["11", "10", "00", "01"],
    2: ["111", "110", "100", "101", "001", "000", "010", "011"],
}


def constellation(code):
    return 2 if code >= 2 else code


# ---------------------------------------------------------------------------
# Integer primitives
# ---------------------------------------------------------------------------

def rnd(x, n):
    if n > 0:
        return (x + (1 << (n - 1))) >> n
    if n == 0:
        return x
    return x << -n


def sat(x, w):
    return min(max(x, -(1 << (w - 1))), (1 << (w - 1)) - 1)


def usat(x, w):
    return min(max(x, 0), (1 << w) - 1)


def csat(a, w):
    return (sat(a[0], w), sat(a[1], w))


def crnd(a, n):
    return (rnd(a[0], n), rnd(a[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmulc(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cscale(a, s):
    return (a[0] * s, a[1] * s)


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def field(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ---------------------------------------------------------------------------
# Reciprocal
# ---------------------------------------------------------------------------

def recip(x):
    if not 0 <= x < (1 << 32):
        raise ValueError("reciprocal operand out of range: %d" % x)
    flag = 1 if x < RECIP_MIN else 0
    if flag:
        x = RECIP_MIN
    n = x.bit_length() - 1
    xm = (x << (31 - n)) >> 16
    y0 = SEED[(xm >> 9) & 63]
    e = (1 << 24) - xm * y0
    r = min((y0 << 7) + ((y0 * e) >> 17), 65535)
    return r, n, flag


# ---------------------------------------------------------------------------
# Gram matrix layout
# ---------------------------------------------------------------------------

def upper_order():
    return [(i, k) for i in range(LAYERS) for k in range(i, LAYERS)]


def lower_order():
    return [(i, k) for i in range(LAYERS) for k in range(i + 1)]


def gram_lower_from_upper(upper):
    """Hermitian expansion of the 36 upper-triangle entries (row order)."""
    lower = [[None] * LAYERS for _ in range(LAYERS)]
    for (row, column), entry in zip(upper_order(), upper):
        if row == column:
            lower[row][row] = (entry[0], 0)
        else:
            lower[column][row] = (entry[0], sat(-entry[1], 16))
    return lower


# ---------------------------------------------------------------------------
# Job set-up, factorization, diagonal and mean
# ---------------------------------------------------------------------------

def lane_job(gram_lower, y, n0, lp=None, gp=None, flag_in=None):
    n0 = max(n0, N0_FLOOR)
    lp1 = usat(rnd(n0, 11), 17)
    if lp is None:
        lp = [lp1] * LAYERS
        gp = [(0, 0)] * LAYERS
        flag_in = [0] * LAYERS

    # set-up
    A = [[None] * LAYERS for _ in range(LAYERS)]
    b = []
    gd = []
    for i in range(LAYERS):
        for k in range(i):
            A[i][k] = (2 * gram_lower[i][k][0], 2 * gram_lower[i][k][1])
        A[i][i] = (sat(2 * gram_lower[i][i][0] + lp[i], 18), 0)
        b.append(csat((rnd(y[i][0], 7) + gp[i][0], rnd(y[i][1], 7) + gp[i][1]), 18))
        gd.append(2 * gram_lower[i][i][0])
    r0, n0s, _ = recip(n0)
    r0l = rnd(r0 * LOG2E_Q14, 14)
    flag = [1 if value else 0 for value in flag_in]
    pclamp = 0

    # factorization
    M = [[None] * LAYERS for _ in range(LAYERS)]
    q = [0] * LAYERS
    w = [None] * LAYERS
    rr = [0] * LAYERS
    nn = [0] * LAYERS
    pivots = [0] * LAYERS
    for j in range(LAYERS):
        d = A[j][j][0]
        if d < PIVOT_MIN:
            d = PIVOT_MIN
            pclamp = 1
        pivots[j] = d
        r, n, _ = recip(d)
        q[j] = usat(rnd(8192 * r, n + 3), 18)
        rr[j] = r
        nn[j] = n
        w[j] = csat(crnd(cscale(b[j], r), n + 3), 18)
        L = {}
        for i in range(j + 1, LAYERS):
            L[i] = csat(crnd(cscale(A[i][j], r), n + 3), 18)
        for i in range(j + 1, LAYERS):
            for k in range(j + 1, i):
                A[i][k] = csat(crnd(csub(cscale(A[i][k], 8192), cmulc(L[i], A[k][j])), 13), 18)
            diagonal = sat(rnd(8192 * A[i][i][0] - cmulc(L[i], A[i][j])[0], 13), 18)
            A[i][i] = (diagonal, A[i][i][1])
            b[i] = csat(crnd(csub(cscale(b[i], 8192), cmul(L[i], b[j])), 13), 18)
            M[i][j] = csat((-L[i][0], -L[i][1]), 18)
            for c in range(j):
                M[i][c] = csat(crnd(csub(cscale(M[i][c], 8192), cmul(L[i], M[j][c])), 13), 18)

    # diagonal and mean
    P = []
    mu = []
    for i in range(LAYERS):
        sp = 8192 * q[i]
        sm = cscale(w[i], 8192)
        for k in range(i + 1, LAYERS):
            N = csat(crnd(cscale(M[k][i], rr[k]), nn[k] + 3), 18)
            sp += M[k][i][0] * N[0] + M[k][i][1] * N[1]
            product = cmulc(w[k], M[k][i])
            sm = (sm[0] + product[0], sm[1] + product[1])
        P.append(usat(rnd(sp, 13), 18))
        mu.append(csat(crnd(sm, 13), 18))
        flag[i] = flag[i] | pclamp

    layers = []
    for i in range(LAYERS):
        layers.append(dict(layer=i, P=P[i], mu=mu[i], lp=lp[i], gp=gp[i], gd=gd[i], lp1=lp1,
                           r0=r0, n0s=n0s, r0l=r0l, flag=flag[i]))
    return dict(n0=n0, P=P, mu=mu, lp=list(lp), gp=list(gp), flag_in=list(flag_in), gd=gd, lp1=lp1, r0=r0, n0s=n0s,
                r0l=r0l, flag=flag, pclamp=pclamp, pivots=pivots, q=q, w=w, M=M, layers=layers)


# ---------------------------------------------------------------------------
# Cavity
# ---------------------------------------------------------------------------

def cavity_mean_word(t):
    return field(t[0], 18) | field(t[1], 18) << 18


def cavity_var_word(g, ih, flag):
    return field(g, 24) | field(ih, 20) << 24 | (flag & 1) << 44


def cavity(layer):
    P = layer["P"]
    lp = layer["lp"]
    gp = layer["gp"]
    flag = layer["flag"]

    e = P * lp
    u = rnd((1 << 26) - e, 13)
    if u < CAVITY_MIN:
        u = CAVITY_MIN
        flag = 1
    if P < CAVITY_MIN:
        pc = CAVITY_MIN
        flag = 1
    else:
        pc = P
    rp, np_, _ = recip(pc)
    ru, nu, _ = recip(u)
    ip = usat(rnd(8192 * rp, np_ + 3), 20)
    ih = ip - lp
    if ih < CAVITY_MIN:
        ih = CAVITY_MIN
        flag = 1
    nm = csat(crnd(csub(cscale(layer["mu"], 8192), cscale(gp, P)), 13), 18)
    t = csat(crnd(cscale(nm, ru), nu + 3), 18)
    g = usat(rnd(ih * layer["r0"], layer["n0s"] - 3), 24)
    gl = usat(rnd(ih * layer["r0l"], layer["n0s"] - 3), 24)

    result = dict(layer)
    result.update(flag_in=layer["flag"], u=u, pc=pc, rp=rp, np=np_, ru=ru, nu=nu, ip=ip, ih=ih, nm=nm, t=t, g=g, gl=gl,
                  flag=flag, mean_word=cavity_mean_word(t), var_word=cavity_var_word(g, ih, flag))
    return result


# ---------------------------------------------------------------------------
# Moment
# ---------------------------------------------------------------------------

def weights(component, gl, code):
    levels = LEVELS[constellation(code)]
    x = []
    for level in levels:
        delta = component - level
        dist = usat(rnd(delta * delta, 13), 18)
        x.append(min(rnd(dist * gl, 15), 65535))
    low = min(x)
    result = []
    for value in x:
        e = value - low
        result.append(0 if (e >> 6) >= 16 else EXP2[e & 63] >> (e >> 6))
    return result


def dimension_sums(w, code):
    index = constellation(code)
    Z = rnd(sum(w), 3)
    S1 = rnd(rnd(sum(wk * level for wk, level in zip(w, LEVELS[index])), 13), 3)
    S2 = rnd(rnd(sum(wk * square for wk, square in zip(w, SQUARES[index])), 13), 3)
    V = rnd(max(Z * S2 - S1 * S1, 0), 12)
    return Z, S1, S2, V


def post_mean_word(K1):
    return field(K1[0], 20) | field(K1[1], 20) << 20


def post_var_word(K2):
    return field(K2, 20)


def moment(cav, modulation):
    code = modulation & 3
    gl = cav["gl"]
    r0 = cav["r0"]
    n0s = cav["n0s"]
    w_re = weights(cav["t"][0], gl, code)
    w_im = weights(cav["t"][1], gl, code)
    Z_re, S1_re, S2_re, V_re = dimension_sums(w_re, code)
    Z_im, S1_im, S2_im, V_im = dimension_sums(w_im, code)

    Y_re = rnd(rnd(Z_im * Z_im, 12) * r0, 16)
    Y_im = rnd(rnd(Z_re * Z_re, 12) * r0, 16)
    X = usat(rnd(Y_re * V_re + Y_im * V_im, n0s - 22), 32)
    X = max(X, RECIP_MIN)
    rq, nq, _ = recip(X)
    flag = cav["flag"]

    ZZ = rnd(Z_re * Z_im, 12)
    Z2 = rnd(ZZ * ZZ, 12)
    J = (rnd(S1_re * Z_im, 12), rnd(S1_im * Z_re, 12))
    ZJ = (rnd(ZZ * J[0], 12), rnd(ZZ * J[1], 12))
    K2w = rnd(Z2 * rq, nq - 7)
    K1w = (rnd(ZJ[0] * rq, nq - 7), rnd(ZJ[1] * rq, nq - 7))
    ks = 0
    while ((K2w >> ks) > K_MAX
           or sat(K1w[0] >> ks, 20) != (K1w[0] >> ks)
           or sat(K1w[1] >> ks, 20) != (K1w[1] >> ks)):
        ks += 1
    K2 = K2w >> ks
    K1 = (K1w[0] >> ks, K1w[1] >> ks)

    return dict(modulation=code, w_re=w_re, w_im=w_im, Z=(Z_re, Z_im), S1=(S1_re, S1_im),
                S2=(S2_re, S2_im), V=(V_re, V_im), Y=(Y_re, Y_im), X=X, rq=rq, nq=nq, ZZ=ZZ,
                Z2=Z2, J=J, ZJ=ZJ, K2w=K2w, K1w=K1w, kshift=ks, K1=K1, K2=K2, flag=flag,
                mean_word=post_mean_word(K1), var_word=post_var_word(K2))


# ---------------------------------------------------------------------------
# Damping
# ---------------------------------------------------------------------------

def prior_mean_word(Gd):
    return field(Gd[0], 18) | field(Gd[1], 18) << 18


def prior_prec_word(Ld, flag):
    return field(Ld, 18) | (flag & 1) << 18


def damping(t, ih, lp, gp, gd, lp1, K1, K2, beta, flag):
    TI = (sat(rnd(t[0] * ih, 13), 20), sat(rnd(t[1] * ih, 13), 20))
    Ln = K2 - ih
    Gn = (K1[0] - TI[0], K1[1] - TI[1])
    bet = min(beta, 128)
    if Ln <= 0:
        Ld = lp
        Gd = gp
        guard = 1
    else:
        Ld = rnd(bet * Ln + (128 - bet) * lp, 7)
        Gd = (rnd(bet * Gn[0] + (128 - bet) * gp[0], 7), rnd(bet * Gn[1] + (128 - bet) * gp[1], 7))
        guard = 0
    cap = min(max(15 * max(gd, 0), lp1), PRECISION_MAX - max(gd, 0))
    s = 0
    while (Ld >> s) > cap:
        s += 1
    Ld = Ld >> s
    Gd = (sat(Gd[0] >> s, 18), sat(Gd[1] >> s, 18))
    return dict(TI=TI, Ln=Ln, Gn=Gn, guard=guard, cap=cap, shift=s, Ld=Ld, Gd=Gd, flag=flag,
                mean_word=prior_mean_word(Gd), prec_word=prior_prec_word(Ld, flag))


def damping_layer(cav, mom, beta):
    return damping(cav["t"], cav["ih"], cav["lp"], cav["gp"], cav["gd"], cav["lp1"],
                   mom["K1"], mom["K2"], beta, mom["flag"])


# ---------------------------------------------------------------------------
# LLR
# ---------------------------------------------------------------------------

def dimension_products(component, g, code):
    index = constellation(code)
    levels = LEVELS[index]
    bits = BITS[index]
    dist = [usat(rnd((component - level) ** 2, 13), 22) for level in levels]
    result = []
    for p in range(len(bits[0])):
        one = min(dist[k] for k in range(len(levels)) if bits[k][p] == "1")
        zero = min(dist[k] for k in range(len(levels)) if bits[k][p] == "0")
        result.append((one - zero) * g)
    return result


def llr_products(t, g, modulation):
    """diff g of the six LLR fields before rounding, 0 where unused."""
    code = modulation & 3
    real = dimension_products(t[0], g, code)
    imag = dimension_products(t[1], g, code)
    products = [0] * 6
    for p in range(len(real)):
        products[2 * p] = real[p]
        products[2 * p + 1] = imag[p]
    return products


def llr(t, g, modulation):
    return [max(min(rnd(product, 19), 127), -127) for product in llr_products(t, g, modulation)]


def llr_clip(t, g, modulation):
    """1 when the limit at +-127 acts on at least one of the six fields."""
    return 1 if any(abs(rnd(product, 19)) > 127 for product in llr_products(t, g, modulation)) else 0


def llr_beat(codes, layer, modulation, flag, clip=0):
    word = 0
    for position, value in enumerate(codes):
        word |= field(value, 8) << (8 * position)
    return word | (layer & 7) << 48 | (modulation & 3) << 51 | (flag & 1) << 53 | (clip & 1) << 54


def unpack_llr_beat(word):
    return dict(llr=[signed(word >> (8 * p), 8) for p in range(6)], layer=(word >> 48) & 7,
                modulation=(word >> 51) & 3, flag=(word >> 53) & 1, clip=(word >> 54) & 1,
                reserved=word >> 55)


# ---------------------------------------------------------------------------
# Subcarrier
# ---------------------------------------------------------------------------

def layer_modulation(modulation16, layer):
    return (modulation16 >> (2 * layer)) & 3


def subcarrier(gram_upper, y, n0, modulation16, beta):
    """Three EP iterations of one subcarrier from message-level codes."""
    lower = gram_lower_from_upper(gram_upper)
    lp = gp = flag_in = None
    iterations = []
    for iteration in (1, 2, 3):
        job = lane_job(lower, y, n0, lp, gp, flag_in)
        record = dict(iteration=iteration, job=job, cavity=[], moment=[], damping=[])
        for layer in job["layers"]:
            record["cavity"].append(cavity(layer))
        if iteration < 3:
            lp = []
            gp = []
            flag_in = []
            for layer in range(LAYERS):
                cav = record["cavity"][layer]
                mom = moment(cav, layer_modulation(modulation16, layer))
                damp = damping_layer(cav, mom, beta)
                record["moment"].append(mom)
                record["damping"].append(damp)
                lp.append(damp["Ld"])
                gp.append(damp["Gd"])
                flag_in.append(damp["flag"])
        iterations.append(record)

    beats = []
    llrs = []
    clips = []
    for layer in range(LAYERS):
        cav = iterations[2]["cavity"][layer]
        code = layer_modulation(modulation16, layer)
        codes = llr(cav["t"], cav["g"], code)
        clip = llr_clip(cav["t"], cav["g"], code)
        llrs.append(codes)
        clips.append(clip)
        beats.append(llr_beat(codes, layer, code, cav["flag"], clip))
    return dict(beats=beats, llrs=llrs, clips=clips, iterations=iterations)


# ---------------------------------------------------------------------------
# Gram stream message
# ---------------------------------------------------------------------------

def message_beats(tag, n0, gram_upper, y, first=0, last=0):
    """Fourteen 128-bit gram_tdata words of one subcarrier message."""
    beats = [field(tag, 16) | (last & 1) << 16 | (first & 1) << 17 | field(n0, 32) << 32]
    entries = [field(entry[0], 16) | field(entry[1], 16) << 16 for entry in gram_upper]
    for start in range(0, 36, 4):
        word = 0
        for e in range(4):
            word |= entries[start + e] << (32 * e)
        beats.append(word)
    values = [field(entry[0], 32) | field(entry[1], 32) << 32 for entry in y]
    for start in range(0, 8, 2):
        beats.append(values[start] | values[start + 1] << 64)
    return beats


def parse_message(beats):
    header = beats[0]
    tag = header & 0xFFFF
    last = (header >> 16) & 1
    first = (header >> 17) & 1
    n0 = (header >> 32) & 0xFFFFFFFF
    gram_upper = []
    for word in beats[1:10]:
        for e in range(4):
            entry = word >> (32 * e)
            gram_upper.append((signed(entry, 16), signed(entry >> 16, 16)))
    y = []
    for word in beats[10:14]:
        for e in range(2):
            entry = word >> (64 * e)
            y.append((signed(entry, 32), signed(entry >> 32, 32)))
    return dict(tag=tag, first=first, last=last, n0=n0, gram_upper=gram_upper, y=y)


# ---------------------------------------------------------------------------
# Dump of unit vectors
# ---------------------------------------------------------------------------

def hexline(fields):
    """Fields as (name, value, width), first field most significant."""
    return "_".join("%0*x" % ((width + 3) // 4, field(value, width)) for _, value, width in fields)


def layout(fields):
    """Bit range of every field of a line, each field padded to whole hex digits."""
    total = sum(4 * ((width + 3) // 4) for _, _, width in fields)
    position = total
    ranges = []
    for name, _, width in fields:
        position -= 4 * ((width + 3) // 4)
        ranges.append((name, position + width - 1, position, width))
    return total, ranges


def complex_fields(name, value, width):
    return [(name + "_im", value[1], width), (name + "_re", value[0], width)]


def random_channel_case(rng):
    from channel import random_subcarrier
    snr = rng.uniform(-5.0, 40.0)
    code_word = rng.getrandbits(16)
    beta = rng.choice([0, 32, 64, 96, 128, 200, rng.getrandbits(8)])
    return random_subcarrier(rng, snr), code_word, beta


def edge_case(rng):
    from channel import edge_subcarrier
    return edge_subcarrier(rng), rng.getrandbits(16), rng.getrandbits(8)


def subcarrier_cases(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        if rng.random() < 0.15:
            (gram_upper, y, n0), code_word, beta = edge_case(rng)
        else:
            (gram_upper, y, n0), code_word, beta = random_channel_case(rng)
        result = subcarrier(gram_upper, y, n0, code_word, beta)
        yield dict(gram_upper=gram_upper, y=y, n0=n0, modulation=code_word, beta=beta,
                   result=result)


def recip_operands(count, seed):
    rng = random.Random(seed)
    fixed = [0, 1, 15, 16, 17, 31, 32, 33, 2047, 2048, 32768, 65535, 65536, 131071,
             (1 << 31) - 1, 1 << 31, (1 << 32) - 1]
    for value in fixed[:count]:
        yield value
    for _ in range(max(count - len(fixed), 0)):
        width = rng.randint(1, 32)
        yield rng.getrandbits(width)


def recip_fields(x):
    r, n, flag = recip(x)
    return [("x", x, 32), ("r", r, 16), ("n", n, 5), ("flag", flag, 1)]


def job_fields(job, gram_lower, y):
    fields = [("n0", job["n0"], 32)]
    for i, k in lower_order():
        fields += complex_fields("g_%d_%d" % (i, k), gram_lower[i][k], 16)
    for i in range(LAYERS):
        fields += complex_fields("y_%d" % i, y[i], 32)
    for i in range(LAYERS):
        fields += [("flag_in_%d" % i, job["flag_in"][i], 1)]
        fields += complex_fields("gp_%d" % i, job["gp"][i], 18)
        fields += [("lp_%d" % i, job["lp"][i], 18)]
    for i in range(LAYERS):
        fields += complex_fields("mu_%d" % i, job["mu"][i], 18)
        fields += [("p_%d" % i, job["P"][i], 18), ("gd_%d" % i, job["gd"][i], 18)]
    fields += [("lp1", job["lp1"], 17), ("r0", job["r0"], 16), ("n0s", job["n0s"], 5),
               ("r0l", job["r0l"], 17),
               ("flag", sum(value << i for i, value in enumerate(job["flag"])), 8)]
    return fields


def cavity_fields(cav):
    return ([("p", cav["P"], 18)] + complex_fields("mu", cav["mu"], 18) + [("lp", cav["lp"], 18)] +
            complex_fields("gp", cav["gp"], 18) +
            [("r0", cav["r0"], 16), ("n0s", cav["n0s"], 5), ("r0l", cav["r0l"], 17),
             ("flag_in", cav["flag_in"], 1)] +
            complex_fields("t", cav["t"], 18) +
            [("ih", cav["ih"], 20), ("g", cav["g"], 24), ("gl", cav["gl"], 24), ("flag", cav["flag"], 1)])


def moment_fields(cav, mom):
    return (complex_fields("t", cav["t"], 18) +
            [("gl", cav["gl"], 24), ("r0", cav["r0"], 16), ("n0s", cav["n0s"], 5),
             ("modulation", mom["modulation"], 2), ("flag_in", cav["flag"], 1),
             ("z_im", mom["Z"][1], 16), ("z_re", mom["Z"][0], 16), ("x", mom["X"], 32)] +
            complex_fields("k1", mom["K1"], 20) + [("k2", mom["K2"], 20), ("flag", mom["flag"], 1)])


def damping_fields(cav, mom, damp, beta):
    return (complex_fields("t", cav["t"], 18) + [("ih", cav["ih"], 20), ("lp", cav["lp"], 18)] +
            complex_fields("gp", cav["gp"], 18) +
            [("gd", cav["gd"], 18), ("lp1", cav["lp1"], 17)] +
            complex_fields("k1", mom["K1"], 20) +
            [("k2", mom["K2"], 20), ("beta", beta, 8), ("flag_in", mom["flag"], 1)] +
            complex_fields("out_gd", damp["Gd"], 18) + [("out_ld", damp["Ld"], 18), ("flag", damp["flag"], 1)])


def llr_line_fields(t, g, code):
    """Fields of one LLR unit line, the clip marker first so that the others keep their bits."""
    codes = llr(t, g, code)
    fields = [("clip", llr_clip(t, g, code), 1)]
    fields += complex_fields("t", t, 18) + [("g", g, 24), ("modulation", code, 2)]
    fields += [("llr_%d" % p, codes[p], 8) for p in reversed(range(6))]
    return fields


def llr_fields(cav, code):
    return llr_line_fields(cav["t"], cav["g"], code)


def subcarrier_fields(case):
    fields = [("modulation", case["modulation"], 16), ("beta", case["beta"], 8), ("n0", case["n0"], 32)]
    for (row, column), entry in zip(upper_order(), case["gram_upper"]):
        fields += complex_fields("g_%d_%d" % (row, column), entry, 16)
    for i in range(LAYERS):
        fields += complex_fields("y_%d" % i, case["y"][i], 32)
    for layer in reversed(range(LAYERS)):
        fields.append(("beat_%d" % layer, case["result"]["beats"][layer], 64))
    return fields


def unit_fields(unit, count, seed):
    """Field lists of count cases, unit cases taken from complete subcarrier runs."""
    if unit == "recip":
        for x in recip_operands(count, seed):
            yield recip_fields(x)
        return
    if unit == "subcarrier":
        for case in subcarrier_cases(count, seed):
            yield subcarrier_fields(case)
        return
    produced = 0
    for case in subcarrier_cases(10 ** 9, seed):
        lower = gram_lower_from_upper(case["gram_upper"])
        for record in case["result"]["iterations"]:
            if unit == "job":
                lines = [job_fields(record["job"], lower, case["y"])]
            elif unit == "cavity":
                lines = [cavity_fields(cav) for cav in record["cavity"]]
            elif unit == "moment":
                lines = [moment_fields(cav, mom) for cav, mom in zip(record["cavity"], record["moment"])]
            elif unit == "damping":
                lines = [damping_fields(cav, mom, damp, case["beta"])
                         for cav, mom, damp in zip(record["cavity"], record["moment"], record["damping"])]
            elif unit == "llr":
                lines = []
                if record["iteration"] == 3:
                    for layer, cav in enumerate(record["cavity"]):
                        lines.append(llr_fields(cav, layer_modulation(case["modulation"], layer)))
            else:
                raise ValueError("unknown unit %s" % unit)
            for line in lines:
                yield line
                produced += 1
                if produced >= count:
                    return


UNITS = ("recip", "job", "cavity", "moment", "damping", "llr", "subcarrier")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(prog="epd_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    dump_parser = commands.add_parser("dump", help="write unit test vectors")
    dump_parser.add_argument("--unit", choices=UNITS, required=True)
    dump_parser.add_argument("--count", type=int, default=1000)
    dump_parser.add_argument("--seed", type=int, default=1)
    dump_parser.add_argument("--out", required=True)
    layout_parser = commands.add_parser("layout", help="print the bit ranges of a unit's line")
    layout_parser.add_argument("--unit", choices=UNITS, required=True)
    commands.add_parser("tables", help="print the SEED and EXP2 tables")
    arguments = parser.parse_args(argv)

    if arguments.command == "tables":
        print("SEED " + " ".join("%d" % value for value in SEED))
        print("EXP2 " + " ".join("%d" % value for value in EXP2))
        return 0

    if arguments.command == "layout":
        total, ranges = layout(next(unit_fields(arguments.unit, 1, 1)))
        print("%s  %d bits" % (arguments.unit, total))
        for name, high, low, width in ranges:
            print("  %-12s [%d:%d]" % (name, high, low))
        return 0

    lines = [hexline(fields) for fields in unit_fields(arguments.unit, arguments.count, arguments.seed)]
    if len(lines) != arguments.count:
        sys.stderr.write("dump produced %d of %d lines\n" % (len(lines), arguments.count))
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("// generated by model/epd_model.py dump --unit %s --count %d --seed %d\n"
                     % (arguments.unit, arguments.count, arguments.seed))
        for line in lines:
            handle.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
