# ---------------------------------------------------------------------------
# channel.py  Random channels, symbols and input quantization
# ---------------------------------------------------------------------------

import numpy

from epd_model import BITS, LAYERS, constellation, layer_modulation

ANTENNAS   = 64
GRAM_SCALE = 1 << 12
Y_SCALE    = 1 << 20
N0_SCALE   = 1 << 24
ENERGY     = {0: 2.0, 1: 10.0, 2: 42.0}

# ---------------------------------------------------------------------------
# Constellation mapping
# ---------------------------------------------------------------------------

def amplitudes(code):
    index = constellation(code)
    count = len(BITS[index])
    return numpy.array([(2 * k - (count - 1)) / numpy.sqrt(ENERGY[index]) for k in range(count)])


def map_bits(bits, code):
    """Symbol of one layer from its bits b0 b1 ... in transmission order."""
    index = constellation(code)
    per_dimension = len(BITS[index][0])
    real = "".join(str(bits[2 * p]) for p in range(per_dimension))
    imag = "".join(str(bits[2 * p + 1]) for p in range(per_dimension))
    levels = amplitudes(code)
    return complex(levels[BITS[index].index(real)], levels[BITS[index].index(imag)])


def random_symbols(generator, modulation16):
    bits = []
    symbols = numpy.zeros(LAYERS, dtype=complex)
    for layer in range(LAYERS):
        code = layer_modulation(modulation16, layer)
        count = 2 * len(BITS[constellation(code)][0])
        layer_bits = [int(value) for value in generator.integers(0, 2, count)]
        bits.append(layer_bits)
        symbols[layer] = map_bits(layer_bits, code)
    return bits, symbols


# ---------------------------------------------------------------------------
# Quantization
# ---------------------------------------------------------------------------

def quantize(value, scale, low, high):
    return int(min(max(numpy.floor(value * scale + 0.5), low), high))


def gram_codes(G):
    """Upper triangle in row order, Q3.12, saturated symmetrically."""
    upper = []
    for i in range(LAYERS):
        for k in range(i, LAYERS):
            entry = G[i, k]
            upper.append((quantize(entry.real, GRAM_SCALE, -32767, 32767),
                          quantize(entry.imag, GRAM_SCALE, -32767, 32767) if k != i else 0))
    return upper


def y_codes(y):
    low = -(1 << 31)
    high = (1 << 31) - 1
    return [(quantize(v.real, Y_SCALE, low, high), quantize(v.imag, Y_SCALE, low, high)) for v in y]


def n0_code(n0):
    return quantize(n0, N0_SCALE, 0, (1 << 32) - 1)


# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

def rayleigh(generator, antennas=ANTENNAS):
    H = (generator.standard_normal((antennas, LAYERS)) +
         1j * generator.standard_normal((antennas, LAYERS))) / numpy.sqrt(2.0)
    G = H.conj().T @ H / antennas
    return H / numpy.sqrt(numpy.real(numpy.trace(G)) / LAYERS)


def observe(generator, H, symbols, n0):
    """Matched filter y = H^H r / 64 with r = H s + n and n of variance 64 N0."""
    antennas = H.shape[0]
    sigma = numpy.sqrt(antennas * n0 / 2.0)
    noise = sigma * (generator.standard_normal(antennas) + 1j * generator.standard_normal(antennas))
    received = H @ symbols + noise
    G = H.conj().T @ H / antennas
    y = H.conj().T @ received / antennas
    return G, y


def make_subcarrier(generator, H, n0, modulation16):
    bits, symbols = random_symbols(generator, modulation16)
    G, y = observe(generator, H, symbols, n0)
    return dict(H=H, G=G, y=y, n0=n0, bits=bits, symbols=symbols, modulation=modulation16,
                gram_upper=gram_codes(G), y_codes=y_codes(y), n0_code=n0_code(n0))


def channel_subcarrier(generator, snr_db, modulation16):
    """Rayleigh subcarrier with N0 = 10^(-SNR/10) at unit mean diagonal."""
    return make_subcarrier(generator, rayleigh(generator), 10.0 ** (-snr_db / 10.0), modulation16)


def random_subcarrier(rng, snr_db):
    generator = numpy.random.default_rng(rng.getrandbits(63))
    case = channel_subcarrier(generator, snr_db, 0)
    return case["gram_upper"], case["y_codes"], case["n0_code"]


# ---------------------------------------------------------------------------
# Numeric edge cases
# ---------------------------------------------------------------------------

EDGES = ("n0_zero", "n0_max", "zero_column", "duplicate_columns", "high_snr", "full_scale",
         "random_codes")


def edge_channel(generator, kind, modulation16):
    H = rayleigh(generator)
    n0 = 10.0 ** (-generator.uniform(5.0, 25.0) / 10.0)
    if kind == "n0_zero":
        n0 = 0.0
    elif kind == "n0_max":
        n0 = ((1 << 32) - 1) / N0_SCALE
    elif kind == "zero_column":
        H[:, int(generator.integers(0, LAYERS))] = 0.0
    elif kind == "duplicate_columns":
        first, second = generator.choice(LAYERS, 2, replace=False)
        H[:, second] = H[:, first]
    elif kind == "high_snr":
        n0 = 10.0 ** (-45.0 / 10.0)
    elif kind == "full_scale":
        H = H * numpy.sqrt(generator.uniform(4.0, 12.0))
    case = make_subcarrier(generator, H, n0, modulation16)
    if kind == "n0_max":
        case["n0_code"] = (1 << 32) - 1
    case["kind"] = kind
    return case


def random_code_case(generator):
    upper = []
    for i in range(LAYERS):
        for k in range(i, LAYERS):
            upper.append((int(generator.integers(-32768, 32768)),
                          int(generator.integers(-32768, 32768)) if k != i else 0))
    y = [(int(generator.integers(-(1 << 31), 1 << 31)), int(generator.integers(-(1 << 31), 1 << 31)))
         for _ in range(LAYERS)]
    return upper, y, int(generator.integers(0, 1 << 32))


def edge_subcarrier(rng):
    generator = numpy.random.default_rng(rng.getrandbits(63))
    kind = EDGES[rng.randrange(len(EDGES))]
    if kind == "random_codes":
        return random_code_case(generator)
    case = edge_channel(generator, kind, 0)
    return case["gram_upper"], case["y_codes"], case["n0_code"]
