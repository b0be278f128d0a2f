"""Bit-exact model of dursley-cfp.

Every integer operation here is the one the RTL performs. Formats, constants and the
operation lists are defined in doc/specification.rst, section "Number formats" and
"Operation lists".
"""

import math
import struct

import numpy as np

# formats
W_FRAC = 12            # data words, s7.12
P_FRAC = 16            # parameter operands, s3.16
C_FRAC = 18            # CORDIC x and y, s1.18
Z_BITS = 18            # CORDIC angle
ZH_FRAC = 16           # hyperbolic angle, s1.16
KT_FRAC = 18           # strike phase slope, s5.18 turns
KT_BITS = 24
DU_FRAC = 18           # grid step, u2.18
UF_FRAC = 19           # node frequency, u6.19
KT2_FRAC = 15          # phase rate of C, s4.15 turns
ACC_BITS = 40
SUM_BITS = 44

STAGES = 21
CIRC_SHIFTS = list(range(STAGES))
HYP_SHIFTS = [1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13, 14, 15, 16, 17, 18, 19]


def rhu(value, shift):
    """Round half up and drop `shift` bits (shift may be zero or negative)."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# constants
ATAN_T = [round(math.atan(2.0 ** -k) / (2 * math.pi) * 2 ** Z_BITS) for k in CIRC_SHIFTS]
ATANH_H = [round(math.atanh(2.0 ** -k) * 2 ** ZH_FRAC) for k in HYP_SHIFTS]
K_CIRC = math.prod(math.sqrt(1 + 2.0 ** (-2 * k)) for k in CIRC_SHIFTS)
K_HYP = math.prod(math.sqrt(1 - 2.0 ** (-2 * k)) for k in HYP_SHIFTS)
PRE_REAL = round(2 ** C_FRAC / K_HYP)
PRE_CPLX = round(2 ** C_FRAC / (K_HYP * K_CIRC))
LN2_24 = round(math.log(2) * 2 ** 24)
NEG_LNKC_24 = round(-math.log(K_CIRC) * 2 ** 24)
TWOPI_Q = round(2 * math.pi * 2 ** 14)          # turns (18 frac) to radians (12 frac), >> 20
INVLN2_16 = round(2 ** 16 / math.log(2))
LN2_16 = round(math.log(2) * 2 ** 16)
INV2PI_Q = round(2 ** 26 / (2 * math.pi))       # radians (12 frac) to turns (18 frac), >> 20
INV2PI_T = round(2 ** 24 / (2 * math.pi))       # ln (24 frac) to turns (18 frac), >> 30
ONE_W = 1 << W_FRAC
ONE_P = 1 << P_FRAC
TWO_P = 2 << P_FRAC
HALF_NEG_P = -(1 << (P_FRAC - 1))
TWO_LN2_W = round(2 * math.log(2) * 2 ** W_FRAC)
INV2PI_P = round(2 ** P_FRAC / (2 * math.pi))
QUARTER_TURN = 1 << (Z_BITS - 2)
HALF_TURN = 1 << (Z_BITS - 1)
FIN_MAX = (1 << C_FRAC) - 1
LOG_ZERO = -(1 << 19)


# CORDIC micro-rotations
def cordic_pass(hyperbolic, vectoring, x, y, z):
    shifts = HYP_SHIFTS if hyperbolic else CIRC_SHIFTS
    angles = ATANH_H if hyperbolic else ATAN_T
    for k, step in zip(shifts, angles):
        if vectoring:
            up = y < 0
        else:
            up = z >= 0
        dx = y >> k
        dy = x >> k
        if hyperbolic:
            x, y = (x + dx, y + dy) if up else (x - dx, y - dy)
        else:
            x, y = (x - dx, y + dy) if up else (x + dx, y - dy)
        z = z - step if up else z + step
        x = wrap(x, 20)
        y = wrap(y, 20)
        z = wrap(z, Z_BITS)
    return x, y, z


def turns_to_w(z):
    return rhu(z * TWOPI_Q, 20)


def w_to_turns(value):
    return wrap(rhu(value * INV2PI_Q, 20), Z_BITS)


def out_scale(value, shift):
    """Scale a CORDIC result (18 frac) by 2**shift into a W word."""
    return sat(rhu(value, -shift) if shift < 0 else value << shift, 20)


# CORDIC functions
def cordic_log(x, y, exponent=0):
    """ln of (x + iy) * 2**exponent, x and y with 12 fraction bits. Returns (re, im) W."""
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = -HALF_TURN
    magnitude = abs(x) | abs(y)
    if magnitude == 0:
        return LOG_ZERO, 0
    shift = 17 - magnitude.bit_length()
    xn = rhu(x, -shift) if shift < 0 else x << shift
    yn = rhu(y, -shift) if shift < 0 else y << shift
    scale = exponent + 6 - shift
    x1, _, z1 = cordic_pass(False, True, xn, yn, angle)
    x2 = rhu(x1 + (1 << C_FRAC), 2)
    y2 = rhu(x1 - (1 << C_FRAC), 2)
    _, _, z2 = cordic_pass(True, True, x2, y2, 0)
    total = (z2 << 9) + NEG_LNKC_24 + scale * LN2_24
    return sat(rhu(total, 12), 20), sat(turns_to_w(z1), 20)


def cordic_logr(x, exponent=0):
    """ln of a positive real x * 2**exponent, x with 12 fraction bits (up to 24 bits). Returns W."""
    if x <= 0:
        return LOG_ZERO
    shift = 18 - x.bit_length()
    xn = rhu(x, -shift) if shift < 0 else x << shift
    scale = exponent + 6 - shift
    x2 = rhu(xn + (1 << C_FRAC), 2)
    y2 = rhu(xn - (1 << C_FRAC), 2)
    _, _, z = cordic_pass(True, True, x2, y2, 0)
    total = (z << 9) + scale * LN2_24
    return sat(rhu(total, 12), 20)


def exp_reduce(re):
    n = (re * INVLN2_16 + (1 << 27)) >> 28
    r = (re << 4) - n * LN2_16
    return n, r


def cordic_exp_real(re, out_exp=0):
    n, r = exp_reduce(re)
    x1, y1, _ = cordic_pass(True, False, PRE_REAL, 0, r)
    return out_scale(x1 + y1, n + out_exp - 6), 0


def cordic_exp(re, im, out_exp=0):
    n, r = exp_reduce(re)
    x1, y1, _ = cordic_pass(True, False, PRE_CPLX, 0, r)
    mag = x1 + y1
    theta = w_to_turns(im)
    if theta >= QUARTER_TURN or theta < -QUARTER_TURN:
        theta = wrap(theta + HALF_TURN, Z_BITS)
        mag = -mag
    x2, y2, _ = cordic_pass(False, False, mag, 0, theta)
    shift = n + out_exp - 6
    return out_scale(x2, shift), out_scale(y2, shift)


def cordic_fin(re, im, phase):
    """Node result for the strike queue: x0 = e**re / (2 K_circ) (18 frac), angle in turns."""
    n, r = exp_reduce(re)
    x1, y1, _ = cordic_pass(True, False, PRE_CPLX, 0, r)
    mag = x1 + y1
    shift = n - 1
    x0 = rhu(mag, -shift) if shift < 0 else mag << shift
    x0 = min(x0, FIN_MAX)
    theta = wrap(w_to_turns(im) + phase, Z_BITS)
    return x0, theta


def cordic_klog(mant_f, exp_f, mant_k, exp_k):
    """Phase slope k/(2 pi) in turns for k = ln(F/K)."""
    x = rhu(mant_f + mant_k, 2)
    y = rhu(mant_f - mant_k, 2)
    _, _, z = cordic_pass(True, True, x, y, 0)
    total = (z << 9) + (exp_f - exp_k) * LN2_24
    return sat(rhu(total * INV2PI_T, 30), KT_BITS)


def strike_rotation(x0, theta0, uf, kt):
    phase = wrap(theta0 + rhu(uf * kt, UF_FRAC), Z_BITS)
    x = x0
    if phase >= QUARTER_TURN or phase < -QUARTER_TURN:
        phase = wrap(phase + HALF_TURN, Z_BITS)
        x = -x
    xr, _, _ = cordic_pass(False, False, x, 0, phase)
    return xr


# complex multiply-add
def product(a, b, shift, negate=False, conj_a=False, conj_b=False, real_a=False, diag=False):
    ar, ai = a
    br, bi = b
    if real_a:
        ai = 0
    if conj_a:
        ai = -ai
    if conj_b:
        bi = -bi
    if diag:
        pr, pi = ar * br, ai * bi
    else:
        pr = ar * br - ai * bi
        pi = ar * bi + ai * br
    if negate:
        pr, pi = -pr, -pi
    if isinstance(shift, tuple):
        return rhu(pr, shift[0]), rhu(pi, shift[1])
    return rhu(pr, shift), rhu(pi, shift)


def cma(a, b, c=(0, 0), shift=12, second=None, wrap_im=False, **modifiers):
    """(a * b) rounded, plus an optional second rounded product, plus c; saturated to 20 bits."""
    re, im = product(a, b, shift, **modifiers)
    if second is not None:
        sa, sb, sshift, smods = second
        r2, i2 = product(sa, sb, sshift, **smods)
        re += r2
        im += i2
    re += c[0]
    im += c[1]
    return sat(re, 20), (wrap(im, 20) if wrap_im else sat(im, 20))


# FP32 handling
def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", np.float32(value)))[0]


def bits_f32(bits):
    return np.frombuffer(struct.pack("<I", bits & 0xFFFFFFFF), dtype=np.float32)[0]


def f32_fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_normal(bits):
    _, e, _ = f32_fields(bits)
    return 0 < e < 255


def to_fixed(bits, frac, width=20):
    """FP32 to two's-complement fixed point, round half up, saturating; zero for a non-normal input."""
    sign, e, f = f32_fields(bits)
    if not 0 < e < 255:
        return 0
    mant = (1 << 23) | f
    if sign:
        mant = -mant
    return sat(rhu(mant, 23 - frac - (e - 127)), width)


def to_mant_exp(bits):
    """Positive normal FP32 to (M, E): M = 1.f with 18 fraction bits, rounded half up."""
    sign, e, f = f32_fields(bits)
    if sign or not 0 < e < 255:
        return 0, 0
    return rhu((1 << 23) | f, 5), e - 127


DEFAULT_NAN = 0xFFC00000


def ftz(value):
    """Flush a subnormal result to zero and give every NaN result the one default NaN."""
    value = np.float32(value)
    if np.isnan(value):
        return bits_f32(DEFAULT_NAN)
    if value != 0 and abs(value) < np.float32(np.finfo(np.float32).tiny):
        return np.float32(math.copysign(0.0, value))
    return value


# slice parameters
PARAM_FIXED = {"kappa": W_FRAC, "sigma": P_FRAC, "rho": P_FRAC, "tau": P_FRAC}
POSITIVE = ("kappa", "theta", "sigma", "v0", "tau", "F", "D")
U_FRAC = 16


def grid_step(u_reg, m):
    recip = round(2 ** 24 / (m + 1))
    return min(rhu(u_reg * recip, 26), (1 << 20) - 1)


class SliceWords:
    """What the top broadcasts: fixed values, mantissas and exponents of a slice."""

    def __init__(self, params, strikes, n_grid, u_reg):
        self.bits = {name: f32_bits(value) if not isinstance(value, int) else value for name, value in params.items()}
        self.strike_bits = [f32_bits(k) if not isinstance(k, int) else k for k in strikes]
        self.invalid = False
        for name in POSITIVE:
            b = self.bits[name]
            if not is_normal(b) or b >> 31:
                self.invalid = True
        rho = self.bits["rho"]
        if not (is_normal(rho) or rho & 0x7FFFFFFF == 0):
            self.invalid = True
        for b in self.strike_bits:
            if not is_normal(b) or b >> 31:
                self.invalid = True
        self.fixed = {name: to_fixed(self.bits[name], frac) for name, frac in PARAM_FIXED.items()}
        self.mant = {name: to_mant_exp(self.bits[name]) for name in ("kappa", "theta", "sigma", "v0", "tau", "F")}
        self.strike_mant = [to_mant_exp(b) for b in self.strike_bits]
        self.m = n_grid // 16 - 1
        self.nodes = n_grid // 16
        self.du = grid_step(u_reg, self.m)
        self.mant["du"] = du_mant_exp(self.du)


def du_mant_exp(du):
    if du == 0:
        return 0, 0
    length = du.bit_length()
    mant = rhu(du, length - 19) if length > 19 else du << (19 - length)
    return mant, length - 1 - DU_FRAC


# prologue: slice constants
def prologue(words):
    k = {}
    fx = words.fixed
    mant = words.mant
    k["A"] = cma((fx["sigma"], 0), (fx["rho"], 0), (fx["kappa"], 0), shift=21, negate=True)[0]
    k["SR"] = cma((fx["sigma"], 0), (fx["rho"], 0), shift=20)[0]
    for name, key in (("kappa", "LNK"), ("theta", "LNT"), ("sigma", "LNS"), ("v0", "LNV"), ("tau", "LNTAU"), ("du", "LNDU")):
        k[key] = cordic_logr(mant[name][0], mant[name][1] - 6)
    t = cma((k["LNK"], 0), (ONE_P, 0), (k["LNT"], 0), shift=16)
    t2 = cma((k["LNS"], 0), (TWO_P, 0), t, shift=16, negate=True)
    k["KTS2"] = cordic_exp_real(t2[0], out_exp=4)[0]
    k["KT1"] = cma((k["KTS2"], 0), (fx["tau"], 0), shift=20)[0]
    k["KT2"] = cma((k["KT1"], 0), (INV2PI_P, 0), shift=13)[0]
    k["LFIN"] = cma((TWO_LN2_W, 0), (k["KTS2"], 0), (k["LNDU"], 0), shift=16)[0]
    mf, ef = mant["F"]
    k["KT"] = [cordic_klog(mf, ef, mk, ek) for mk, ek in words.strike_mant]
    return k


# node generator
def node_constants(words, k, index):
    uf = (2 * index + 1) * words.du
    u = rhu(uf, UF_FRAC - W_FRAC)
    s = (u >> W_FRAC).bit_length()
    us = rhu(uf, UF_FRAC - W_FRAC + s)
    return {
        "UF": uf, "S": s,
        "UQ": rhu(u * u, W_FRAC) + (1 << (W_FRAC - 2)),
        "XS": (rhu(k["A"], s), -rhu(k["SR"] * us, W_FRAC)),
        "SUH": (rhu(words.fixed["sigma"] * us, P_FRAC), rhu(words.fixed["sigma"], P_FRAC - W_FRAC + s + 1)),
    }


def node_program(words, k, index, trace=None):
    """The node operation list. Returns (x0, theta0, UF) for the strike queue."""
    nc = node_constants(words, k, index)
    s = nc["S"]
    one = (ONE_P, 0)
    w = {}
    w["LU"] = (cordic_logr(nc["UQ"]), 0)
    w["D2S"] = cma(nc["XS"], nc["XS"], shift=12, second=(nc["SUH"], nc["SUH"], 12, {"conj_b": True}))
    w["LD2"] = cordic_log(*w["D2S"], 2 * s)
    half = (rhu(w["LD2"][0], 1), rhu(w["LD2"][1], 1))
    w["TDV"] = cordic_exp(half[0] + k["LNTAU"], half[1])
    w["DS"] = cordic_exp(half[0], half[1], -s)
    w["E"] = cordic_exp(-w["TDV"][0], -w["TDV"][1])
    w["XMD"] = cma(w["DS"], one, nc["XS"], shift=16, negate=True)
    w["PHW"] = cma(w["XMD"], (k["KT1"], k["KT2"]), (-w["LU"][0], 0), shift=(12 - s, 9 - s), diag=True, wrap_im=True)
    w["LDK"] = cma(w["LD2"], (k["KTS2"], 0), shift=16)
    w["QS"] = cma(w["XMD"], w["E"], nc["XS"], shift=12, negate=True, second=(w["DS"], one, 16, {}))
    w["LQ"] = cordic_log(*w["QS"], s)
    w["W1"] = cma(w["QS"], one, shift=16, conj_a=True, second=(w["QS"], w["E"], 12, {"conj_a": True, "negate": True}))
    w["G"] = cordic_exp_real(w["LU"][0] - 2 * w["LQ"][0] + k["LNV"], s)
    w["LL"] = cma(w["W1"], w["G"], w["LDK"], shift=12, negate=True, second=(w["LQ"], (k["KTS2"], 0), 15, {"negate": True}))
    x0, theta0 = cordic_fin(w["LL"][0] + w["PHW"][0] + k["LFIN"], w["LL"][1], w["PHW"][1])
    if trace is not None:
        trace.update(w)
        trace["NC"] = nc
    return x0, theta0, nc["UF"]


# tile
def tile_sums(words, tile_index, k=None):
    if k is None:
        k = prologue(words)
    n_strikes = len(words.strike_bits)
    acc = [0] * 16
    for i in range(words.nodes):
        index = tile_index + 16 * i
        x0, theta0, uf = node_program(words, k, index)
        for s in range(n_strikes):
            acc[s] += strike_rotation(x0, theta0, uf, k["KT"][s])
    return [wrap(a, ACC_BITS) for a in acc[:n_strikes]]


# top
INV_PI_F32 = np.float32(1 / math.pi)
NAN_BITS = 0x7FC00000


def f32mul(a, b):
    with np.errstate(all="ignore"):
        return ftz(np.float32(a) * np.float32(b))


def f32sub(a, b):
    with np.errstate(all="ignore"):
        return ftz(np.float32(a) - np.float32(b))


def f32sqrt(a):
    with np.errstate(all="ignore"):
        return ftz(np.sqrt(np.float32(a)))


def sum_to_f32(total):
    """44-bit sum (18 fraction bits, halved values) to FP32, rounded to nearest even."""
    if total == 0:
        return np.float32(0.0)
    sign = total < 0
    mag = -total if sign else total
    length = mag.bit_length()
    if length > 24:
        drop = length - 24
        keep = mag >> drop
        rest = mag & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and keep & 1):
            keep += 1
        exponent = drop - 17
    else:
        keep = mag
        exponent = -17
    value = np.float32(math.ldexp(keep, exponent))
    return ftz(-value if sign else value)


def price_slice(params, strikes, n_grid, u_reg, tag=0):
    """Prices of one slice: list of (tag, strike, flags, price bits)."""
    words = SliceWords(params, strikes, n_grid, u_reg)
    k = prologue(words)
    n_strikes = len(strikes)
    totals = [0] * n_strikes
    for t in range(16):
        sums = tile_sums(words, t, k)
        for s in range(n_strikes):
            totals[s] = wrap(totals[s] + sums[s], SUM_BITS)
    f = bits_f32(words.bits["F"])
    d = bits_f32(words.bits["D"])
    df = f32mul(d, f)
    root_f = f32sqrt(f)
    out = []
    for s in range(n_strikes):
        if words.invalid:
            out.append((tag, s, 1, NAN_BITS))
            continue
        kk = bits_f32(words.strike_bits[s])
        prefactor = f32mul(f32mul(d, f32mul(root_f, f32sqrt(kk))), INV_PI_F32)
        integral = sum_to_f32(totals[s])
        price = f32sub(df, f32mul(prefactor, integral))
        out.append((tag, s, 0, f32_bits(price)))
    return out, totals
