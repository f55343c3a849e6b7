# ---------------------------------------------------------------------------
# epd_float.py  Floating-point EP detector for accuracy comparison
# ---------------------------------------------------------------------------

import numpy

from channel import amplitudes
from epd_model import BITS, LAYERS, constellation, layer_modulation

N0_FLOOR   = 2.0 ** -13
FLOOR      = 2.0 ** -8
PREC_MAX   = 65535 / 8192.0
LLR_STEP   = 0.25
LLR_MAX    = 127 * LLR_STEP

# ---------------------------------------------------------------------------
# Moments and LLRs of one dimension
# ---------------------------------------------------------------------------

def dimension_moments(component, inverse_h2, code):
    levels = amplitudes(code)
    exponent = -(component - levels) ** 2 * inverse_h2
    weight = numpy.exp(exponent - exponent.max())
    total = weight.sum()
    mean = (weight * levels).sum() / total
    variance = (weight * levels ** 2).sum() / total - mean ** 2
    return mean, max(variance, 0.0)


def dimension_llrs(component, inverse_h2, code):
    index = constellation(code)
    levels = amplitudes(code)
    bits = BITS[index]
    distance = (component - levels) ** 2
    result = []
    for p in range(len(bits[0])):
        one = min(distance[k] for k in range(len(levels)) if bits[k][p] == "1")
        zero = min(distance[k] for k in range(len(levels)) if bits[k][p] == "0")
        result.append((one - zero) * inverse_h2)
    return result


# ---------------------------------------------------------------------------
# Detector
# ---------------------------------------------------------------------------

def detect(G, y, n0, modulation16, beta_code):
    """LLRs b0..b5 of each layer, natural units, positive for bit 0."""
    n0 = max(n0, N0_FLOOR)
    beta = min(beta_code, 128) / 128.0
    diagonal = numpy.real(numpy.diag(G))
    positive = numpy.maximum(diagonal, 0.0)
    cap = numpy.minimum(numpy.maximum(15.0 * positive, n0), PREC_MAX - positive)
    precision = numpy.full(LAYERS, n0)
    mean_term = numpy.zeros(LAYERS, dtype=complex)

    for iteration in (1, 2, 3):
        A = G + numpy.diag(precision)
        inverse = numpy.linalg.inv(A)
        P = numpy.real(numpy.diag(inverse))
        mu = inverse @ (y + mean_term)
        u = numpy.maximum(1.0 - P * precision, FLOOR)
        t = (mu - P * mean_term) / u
        ih = numpy.maximum(1.0 / P - precision, FLOOR)
        inverse_h2 = ih / n0

        if iteration == 3:
            llrs = []
            for layer in range(LAYERS):
                code = layer_modulation(modulation16, layer)
                real = dimension_llrs(t[layer].real, inverse_h2[layer], code)
                imag = dimension_llrs(t[layer].imag, inverse_h2[layer], code)
                codes = [0.0] * 6
                for p in range(len(real)):
                    codes[2 * p] = real[p]
                    codes[2 * p + 1] = imag[p]
                llrs.append(codes)
            return llrs

        for layer in range(LAYERS):
            code = layer_modulation(modulation16, layer)
            mean_re, variance_re = dimension_moments(t[layer].real, inverse_h2[layer], code)
            mean_im, variance_im = dimension_moments(t[layer].imag, inverse_h2[layer], code)
            variance = max(variance_re + variance_im, 1e-300)
            new_precision = n0 / variance - ih[layer]
            new_mean = n0 * complex(mean_re, mean_im) / variance - t[layer] * ih[layer]
            if new_precision <= 0.0:
                continue
            damped_precision = beta * new_precision + (1.0 - beta) * precision[layer]
            damped_mean = beta * new_mean + (1.0 - beta) * mean_term[layer]
            scale = 1.0
            while damped_precision / scale > cap[layer]:
                scale *= 2.0
            precision[layer] = damped_precision / scale
            mean_term[layer] = damped_mean / scale
    return None
