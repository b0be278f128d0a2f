#!/usr/bin/env python3
"""Writes the CORDIC and strike rotator test vectors from the bit-exact model.

The files go to the output folder (build/unit by default) and are never committed:
cordic_vectors.hex for tb/unit/cfp_cordic_tb.sv and strike_vectors.hex for
tb/unit/cfp_strike_rot_tb.sv. The first word of each file is its count of vectors
or slices; both benches describe the word layouts they read.
"""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import cfp_model as m  # noqa: E402

LOG, LOGR, EXP, EXPR, FIN, KLOG = range(6)
NAMES = ["LOG", "LOGR", "EXP", "EXPR", "FIN", "KLOG"]


def field(value, bits):
    return value & ((1 << bits) - 1)


def signed(rng, bits):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def word(rng, scale=None):
    """A W word, often of moderate size so that results stay in range."""
    if scale is None:
        scale = rng.choice([4, 8, 12, 14, 16, 18, 20])
    return rng.randrange(-(1 << (scale - 1)), 1 << (scale - 1))


def transform(value, half, negate):
    if half:
        return m.rhu(value, 1)
    if negate:
        return -value
    return value


# one CORDIC vector: inputs and the expected outputs, packed into 192 bits
def cordic_vector(func, a_re=0, a_im=0, b_re=0, b_im=0, p=0, exp=0, out_exp=0, half=0, negate=0):
    re = im = kt = 0
    if func == LOG:
        re, im = m.cordic_log(a_re, a_im, exp)
    elif func == LOGR:
        re = m.cordic_logr(a_re, exp)
    elif func == EXP:
        re, im = m.cordic_exp(transform(a_re, half, negate) + p, transform(a_im, half, negate), out_exp)
    elif func == EXPR:
        re, im = m.cordic_exp_real(a_re - 2 * b_re + p, out_exp)
    elif func == FIN:
        re, im = m.cordic_fin(a_re + b_re + p, a_im, b_im)
    else:
        kt = m.cordic_klog(a_re, exp, b_re, 0)
    fields = [
        (func, 3), (a_re, 24), (a_im, 20), (b_re, 20), (b_im, 20), (p, 20), (exp, 10), (out_exp, 4),
        (half, 1), (negate, 1), (re, 20), (im, 20), (kt, 24),
    ]
    packed = 0
    for value, bits in fields:
        packed = (packed << bits) | field(value, bits)
    return packed


def log_vectors(rng, count):
    out = []
    corners = [(0, 0), (-1, 0), (1, 0), (-4096, 0), (4096, 0), (-(1 << 19), 0), ((1 << 19) - 1, 0),
               (0, 1), (0, -1), (0, -(1 << 19)), (0, (1 << 19) - 1), (-(1 << 19), -(1 << 19)),
               (-(1 << 19), (1 << 19) - 1), ((1 << 19) - 1, (1 << 19) - 1), (-5, 0), (-5, 1), (-5, -1)]
    corners += [(1 << k, 0) for k in range(19)] + [(-(1 << k), 0) for k in range(20)]
    corners += [(0, 1 << k) for k in range(19)] + [(1 << k, -(1 << k)) for k in range(19)]
    corners += [((1 << k) - 1, 0) for k in range(1, 20)] + [((1 << k) + 1, 3) for k in range(1, 19)]
    for x, y in corners:
        for exp in (0, 14, -5):
            out.append(cordic_vector(LOG, a_re=x, a_im=y, exp=exp))
    for exp in (511, -512, 7):
        out.append(cordic_vector(LOG, a_re=-(1 << 19), a_im=0, exp=exp))
        out.append(cordic_vector(LOG, a_re=1, a_im=1, exp=exp))
    for _ in range(count):
        out.append(cordic_vector(LOG, a_re=word(rng), a_im=word(rng), exp=rng.choice([0, 0, 2 * rng.randrange(8), signed(rng, 10)])))
    return out


def logr_vectors(rng, count):
    out = []
    values = [0, 1, 2, 3, (1 << 24) - 1, (1 << 24) - 2, 1 << 23, (1 << 23) + 1]
    values += [1 << k for k in range(24)] + [(1 << k) - 1 for k in range(1, 25)] + [(1 << k) + 1 for k in range(1, 24)]
    for x in values:
        for exp in (0, -6, -132, 121, 511, -512):
            out.append(cordic_vector(LOGR, a_re=x, exp=exp))
    for _ in range(count):
        bits = rng.randrange(1, 25)
        x = rng.randrange(1 << (bits - 1), 1 << bits)
        exp = rng.choice([0, 0, rng.randrange(-133, 122), signed(rng, 10)])
        out.append(cordic_vector(LOGR, a_re=x, exp=exp))
    return out


def exp_vectors(rng, count):
    out = []
    # quadrant boundaries of the angle, and its wrap at half a turn
    quarter = math.pi / 2 * 4096
    angles = [0, 1, -1, (1 << 19) - 1, -(1 << 19)]
    for k in (1, 2, 3, 4, -1, -2, -3, -4):
        centre = int(round(k * quarter))
        angles += [centre + d for d in range(-3, 4)]
    for im in angles:
        for half, negate in ((0, 0), (1, 0), (0, 1)):
            out.append(cordic_vector(EXP, a_re=rng.randrange(-4096, 4096), a_im=im, half=half, negate=negate))
    # range reduction at the boundaries of n, saturation and underflow
    for n in range(-12, 13):
        centre = (n + 0.5) * math.log(2) * 4096
        for d in (-2, -1, 0, 1, 2):
            out.append(cordic_vector(EXP, a_re=int(centre) + d, a_im=rng.randrange(-8192, 8192), out_exp=rng.randrange(-8, 8)))
    extremes = [(1 << 19) - 1, -(1 << 19), 0, 1, -1]
    for a in extremes:
        for p in extremes:
            for half, negate in ((0, 0), (1, 0), (0, 1)):
                for out_exp in (-8, 0, 7):
                    out.append(cordic_vector(EXP, a_re=a, a_im=a, p=p, out_exp=out_exp, half=half, negate=negate))
    for _ in range(count):
        half, negate = rng.choice([(0, 0), (1, 0), (0, 1)])
        scale = rng.choice([12, 14, 15, 16, 20])
        out.append(cordic_vector(EXP, a_re=word(rng, scale), a_im=word(rng), b_re=signed(rng, 20), p=rng.choice([0, word(rng, 16)]),
                                 out_exp=signed(rng, 4), half=half, negate=negate))
    return out


def expr_vectors(rng, count):
    out = []
    extremes = [(1 << 19) - 1, -(1 << 19), 0, 1, -1]
    for a in extremes:
        for b in extremes:
            for p in extremes:
                out.append(cordic_vector(EXPR, a_re=a, b_re=b, p=p, out_exp=rng.randrange(-8, 8)))
    for n in range(-20, 21):
        centre = (n + 0.5) * math.log(2) * 4096
        for d in (-1, 0, 1):
            out.append(cordic_vector(EXPR, a_re=int(centre) + d, out_exp=4))
    for _ in range(count):
        out.append(cordic_vector(EXPR, a_re=word(rng, rng.choice([14, 16, 20])), b_re=word(rng, rng.choice([12, 14, 20])),
                                 p=rng.choice([0, word(rng, 16)]), out_exp=signed(rng, 4)))
    return out


def fin_vectors(rng, count):
    out = []
    extremes = [(1 << 19) - 1, -(1 << 19), 0, 1, -1]
    for a in extremes:
        for b in extremes:
            out.append(cordic_vector(FIN, a_re=a, a_im=a, b_re=b, b_im=b, p=rng.choice(extremes)))
    # magnitudes around the clamp and around zero
    for n in range(-25, 3):
        centre = n * math.log(2) * 4096
        for d in (-3, 0, 3):
            out.append(cordic_vector(FIN, a_re=int(centre) + d, a_im=rng.randrange(-12868, 12868), b_im=signed(rng, 20)))
    for _ in range(count):
        out.append(cordic_vector(FIN, a_re=word(rng, rng.choice([14, 16, 20])), a_im=word(rng), b_re=word(rng, rng.choice([14, 20])),
                                 b_im=signed(rng, 20), p=rng.choice([0, word(rng, 16)])))
    return out


def klog_vectors(rng, count):
    out = []
    mantissas = [1 << 18, (1 << 18) + 1, (1 << 19) - 1, 1 << 19, 3 << 17, 0]
    for mf in mantissas:
        for mk in mantissas:
            for exp in (0, 1, -1, 253, -253, 511, -512, 40, -40):
                out.append(cordic_vector(KLOG, a_re=mf, b_re=mk, exp=exp))
    for _ in range(count):
        mf = rng.randrange(1 << 18, (1 << 19) + 1)
        mk = rng.randrange(1 << 18, (1 << 19) + 1)
        exp = rng.choice([0, 0, rng.randrange(-8, 9), rng.randrange(-253, 254)])
        out.append(cordic_vector(KLOG, a_re=mf, b_re=mk, exp=exp))
    return out


# strike rotator scenarios
def strike_file(rng, slices):
    """Per slice: a header word, 16 KT words, then per node its X0, theta0, UF and 16 results."""
    lines = []
    quarter = 1 << 16
    for index in range(slices):
        strikes = rng.randrange(1, 17) if index > 1 else 16
        nodes = rng.randrange(1, 17) if index > 1 else (16 if index == 0 else 1)
        kt = []
        for _ in range(16):
            kt.append(rng.choice([signed(rng, 24), rng.randrange(-(1 << 21), 1 << 21), (1 << 23) - 1, -(1 << 23), 0]))
        lines.append("%08x" % (strikes << 8 | nodes))
        lines += ["%08x" % field(value, 24) for value in kt]
        for _ in range(nodes):
            x0 = rng.choice([rng.randrange(1 << 18), m.FIN_MAX, 0, rng.randrange(1 << 10)])
            theta = signed(rng, 18)
            uf = rng.choice([rng.randrange(1 << 25), (1 << 25) - 1, 0, rng.randrange(1 << 19)])
            if rng.random() < 0.2:
                # phases at the quadrant boundaries
                uf = 0
                theta = rng.choice([quarter, quarter - 1, -quarter, -quarter - 1, -(1 << 17), (1 << 17) - 1, 0])
            lines.append("%08x" % x0)
            lines.append("%08x" % field(theta, 18))
            lines.append("%08x" % uf)
            for s in range(16):
                lines.append("%08x" % field(m.strike_rotation(x0, theta, uf, kt[s]), 20))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[2] / "build" / "unit"))
    parser.add_argument("--count", type=int, default=4000, help="random vectors a function")
    parser.add_argument("--slices", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    groups = [log_vectors(rng, args.count), logr_vectors(rng, args.count), exp_vectors(rng, args.count),
              expr_vectors(rng, args.count), fin_vectors(rng, args.count), klog_vectors(rng, args.count)]
    vectors = [v for group in groups for v in group]
    rng.shuffle(vectors)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "// generated by tb/unit/gen_cordic_vectors.py --seed %d; do not edit\n" % args.seed
    with open(out / "cordic_vectors.hex", "w") as f:
        f.write(header)
        f.write("%048x\n" % len(vectors))
        for v in vectors:
            f.write("%048x\n" % v)
    with open(out / "strike_vectors.hex", "w") as f:
        f.write(header)
        f.write("%08x\n" % args.slices)
        f.write("\n".join(strike_file(rng, args.slices)) + "\n")
    for name, group in zip(NAMES, groups):
        print("%-5s %6d vectors" % (name, len(group)))
    print("total %6d vectors in %s" % (len(vectors), out / "cordic_vectors.hex"))


if __name__ == "__main__":
    main()
