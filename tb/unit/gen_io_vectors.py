#!/usr/bin/env python3
"""Write the inputs and expected results of the ingress and egress testbenches.

The expected broadcast words and prices come from the bit-exact model (SliceWords,
grid_step, du_mant_exp, to_fixed, to_mant_exp, f32mul, f32sqrt, f32sub, sum_to_f32),
in the order in which price_slice applies them. The files go to build/unit/io by
default and are not kept in the repository. --corrupt changes one expected value, so
that a bench can be seen to fail.
"""

import argparse
import os
import random
import sys
import warnings

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from fractions import Fraction  # noqa: E402

import numpy as np  # noqa: E402

import cfp_model as model  # noqa: E402

NAMES = ("kappa", "theta", "sigma", "rho", "v0", "tau", "F", "D")
ADDRESSES = {"kappa": 1, "theta": 2, "sigma": 3, "rho": 4, "v0": 5, "tau": 6, "F": 7}
FIXED_FRAC = {"kappa": model.W_FRAC, "sigma": model.P_FRAC, "rho": model.P_FRAC, "tau": model.P_FRAC}

TYPICAL = dict(kappa=1.5, theta=0.04, sigma=0.5, rho=-0.7, v0=0.04, tau=1.0, F=100.0, D=0.97)
STRESSED = dict(kappa=0.5, theta=0.06, sigma=0.9, rho=-0.9, v0=0.02, tau=5.0, F=1000.0, D=0.8)
MEAN_REVERTING = dict(kappa=6.0, theta=0.02, sigma=0.2, rho=0.3, v0=0.05, tau=2.0, F=1.0, D=1.0)

SPECIAL_BITS = [
    0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x80400000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0xBF800000, 0x00800000, 0x7F7FFFFF,
]
EXTREME_STRIKES = [4e36, 3.4e38, 1e-38, 1.2e-38, 1e30, 1e-30, 0.5, 2.0]

U_LIMIT = 1 << 22
NAN_BITS = model.NAN_BITS


def f32(value):
    return model.f32_bits(value)


def hexline(value, digits):
    return "%0*x" % (digits, value & ((1 << (4 * digits)) - 1))


# rounding ties met by the expected results, counted for the summary
TIES = {"product": 0, "difference": 0}


def exact(value):
    return Fraction(float(value))


def halfway(result_exact, rounded):
    """True when an exact result lies halfway between two FP32 neighbours, one of them the rounded value."""
    rounded = np.float32(rounded)
    if not np.isfinite(rounded) or rounded == 0 or result_exact == 0:
        return False
    neighbour = np.nextafter(rounded, np.float32(np.inf) if result_exact > exact(rounded) else np.float32(-np.inf))
    if not np.isfinite(neighbour):
        return False
    return 2 * result_exact == exact(rounded) + exact(neighbour)


def mul(a, b):
    result = model.f32mul(a, b)
    if np.isfinite(a) and np.isfinite(b) and halfway(exact(a) * exact(b), result):
        TIES["product"] += 1
    return result


def sub(a, b):
    result = model.f32sub(a, b)
    if np.isfinite(a) and np.isfinite(b) and halfway(exact(a) - exact(b), result):
        TIES["difference"] += 1
    return result


# ingress slices
def random_normal(rng, low=1, high=254, negative=False):
    exponent = rng.randint(low, high)
    return (int(negative) << 31) | (exponent << 23) | rng.getrandbits(23)


def edge_fixed(rng, frac):
    """A value near the rounding, zero and saturation limits of a fixed-point field."""
    exponent = rng.randint(124 - frac, 147 - frac)
    fraction = rng.choice([0, 0x7FFFFF, 0x400000, 0x3FFFFF, rng.getrandbits(23),
                           rng.getrandbits(23) | 0x7F, rng.getrandbits(23) & ~0xFF])
    if rng.random() < 0.3:
        shift = max(0, min(23, 149 - frac - exponent))
        fraction = (rng.getrandbits(23) & ~((1 << shift) - 1)) | ((1 << shift) >> 1)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def make_parameters(rng, style):
    """Eight FP32 words, as bits."""
    if style == "typical":
        base = rng.choice([TYPICAL, STRESSED, MEAN_REVERTING])
        return {name: f32(np.float32(base[name] * rng.uniform(0.5, 1.5))) for name in NAMES}
    if style == "valid":
        bits = {name: random_normal(rng) for name in NAMES}
        bits["rho"] = random_normal(rng, negative=rng.random() < 0.5)
        for name in NAMES:
            if rng.random() < 0.2:
                low, high = rng.choice([(1, 5), (1, 40), (60, 70), (120, 130), (200, 254), (250, 254)])
                bits[name] = (bits[name] & 0x80000000) | (random_normal(rng, low, high) & 0x7FFFFFFF)
        return bits
    if style == "ties":
        base = dict(TYPICAL)
        bits = {name: f32(np.float32(base[name])) for name in NAMES}
        bits["D"] = f32(np.float32(rng.choice([0.75, 0.625, 0.875, 0.5625, 0.9375, 0.96875])))
        root = rng.randint(1 << 10, (1 << 12) - 1)
        bits["F"] = f32(np.float32(float(root * root) * 4.0 ** rng.randint(-20, 10)))
        return bits
    if style == "edges":
        bits = {name: random_normal(rng, 100, 150) for name in NAMES}
        for name, frac in FIXED_FRAC.items():
            bits[name] = edge_fixed(rng, frac)
            if name != "rho":
                bits[name] &= 0x7FFFFFFF
        return bits
    bits = {}
    for name in NAMES:
        choice = rng.random()
        if choice < 0.35:
            bits[name] = rng.choice(SPECIAL_BITS)
        elif choice < 0.5:
            bits[name] = rng.getrandbits(32)
        else:
            bits[name] = random_normal(rng)
    return bits


def make_strikes(rng, style):
    if style == "ties":
        strikes = []
        for _ in range(16):
            root = rng.randint(1 << 10, (1 << 12) - 1)
            strikes.append(f32(np.float32(float(root * root) * 4.0 ** rng.randint(-12, 12))))
        return strikes
    if style == "typical":
        return [f32(np.float32(rng.uniform(20.0, 2000.0))) for _ in range(16)]
    strikes = []
    for _ in range(16):
        choice = rng.random()
        if choice < 0.15:
            strikes.append(f32(np.float32(rng.choice(EXTREME_STRIKES))))
        elif choice < 0.2 and style == "special":
            strikes.append(rng.choice(SPECIAL_BITS))
        else:
            strikes.append(random_normal(rng))
    return strikes


def make_grid(rng):
    n_grid = 16 * rng.randint(1, 16)
    choice = rng.random()
    if choice < 0.1:
        u_reg = rng.choice([1, 2, 31, 32, 33, U_LIMIT - 1, U_LIMIT - 2, U_LIMIT - 3, 0x300000, 0x10000])
    elif choice < 0.3:
        u_reg = rng.randint(1, 0xFFFF)
    else:
        u_reg = rng.randint(1, U_LIMIT - 1)
    return n_grid, u_reg


def word(fixed, mant_exp):
    mant, exp = mant_exp
    return (fixed & 0xFFFFF) | (mant << 20) | ((exp & 0x1FF) << 40)


def slice_expectation(params, strikes, count, n_grid, u_reg, tag):
    """Tile words (address, data) and descriptor words (address, data, checked) of one started slice."""
    words = model.SliceWords(dict(params), strikes[:count], n_grid, u_reg)
    tile = []
    for name, address in ADDRESSES.items():
        fixed = words.fixed.get(name, 0)
        tile.append((address, word(fixed, model.to_mant_exp(params[name]))))
    tile.append((8, word(words.du, words.mant["du"])))
    for s in range(16):
        tile.append((16 + s, word(0, model.to_mant_exp(strikes[s]))))
    start = tag | (count << 8) | (words.m << 13) | (int(words.invalid) << 17)
    tile.append((0, start))

    checked = not words.invalid
    forward = model.bits_f32(params["F"])
    discount = model.bits_f32(params["D"])
    descriptor = []
    if checked:
        root_f = model.f32sqrt(forward)
        descriptor.append((1, f32(mul(discount, forward)), True))
        for s in range(count):
            root_k = model.f32sqrt(model.bits_f32(strikes[s]))
            prefactor = mul(mul(discount, mul(root_f, root_k)), model.INV_PI_F32)
            descriptor.append((16 + s, f32(prefactor), True))
    else:
        descriptor.append((1, 0, False))
        for s in range(count):
            descriptor.append((16 + s, 0, False))
    descriptor.append((0, tag | (count << 8) | (int(words.invalid) << 13), True))
    return tile, descriptor, words.invalid


def ingress_stream(rng, attempts):
    """Beats as (last, tag, strikes, grid_n, trunc_u, data) and the reference outcome."""
    beats = []
    for _ in range(attempts):
        roll = rng.random()
        style = rng.choice(["typical", "valid", "valid", "edges", "special", "ties"])
        params = make_parameters(rng, style)
        strikes = make_strikes(rng, style)
        count = rng.randint(1, 16)
        if roll < 0.06:
            count = rng.choice([0, 17, 20, 31])
        n_grid, u_reg = make_grid(rng)
        tag = rng.getrandbits(8)
        lanes = [params[name] for name in NAMES] + strikes
        data = [sum(lanes[4 * b + i] << (32 * i) for i in range(4)) for b in range(6)]
        lasts = [0, 0, 0, 0, 0, 1]
        if 0.06 <= roll < 0.12:
            early = rng.randint(0, 4)
            data = data[:early + 1]
            lasts = [0] * early + [1]
        elif 0.12 <= roll < 0.17:
            extra = rng.randint(0, 3)
            data = data + [rng.getrandbits(128) for _ in range(extra + 1)]
            lasts = [0] * (6 + extra) + [1]
        for b, (value, last) in enumerate(zip(data, lasts)):
            if b == 0:
                beats.append((last, tag, count, n_grid, u_reg, value))
            else:
                junk_n, junk_u = make_grid(rng)
                beats.append((last, rng.getrandbits(8), rng.getrandbits(5), junk_n, junk_u, value))
    return beats


def ingress_reference(beats):
    """The intake rules of the interface: returns started slices and error counts."""
    started = []
    framing = strikes_errors = invalid = 0
    beat = 0
    drop = discard = False
    current = []
    for last, tag, count, n_grid, u_reg, data in beats:
        if drop:
            drop = not last
            beat = 0
            continue
        error = (not last) if beat == 5 else bool(last)
        if beat == 0:
            current = [(tag, count, n_grid, u_reg)]
            if count == 0 or count > 16:
                strikes_errors += 1
                discard = True
        current.append(data)
        if error:
            framing += 1
            drop = not last
            discard = False
            beat = 0
            continue
        if beat == 5:
            if not discard:
                started.append(current)
            discard = False
            beat = 0
        else:
            beat += 1
    return started, framing, strikes_errors


def write_ingress(rng, folder, attempts, corrupt):
    beats = ingress_stream(rng, attempts)
    started, framing, strikes_errors = ingress_reference(beats)
    records = []
    invalid_count = 0
    for entry in started:
        (tag, count, n_grid, u_reg), data = entry[0], entry[1:]
        lanes = [(data[i // 4] >> (32 * (i % 4))) & 0xFFFFFFFF for i in range(24)]
        params = dict(zip(NAMES, lanes[:8]))
        strikes = lanes[8:]
        tile, descriptor, is_invalid = slice_expectation(params, strikes, count, n_grid, u_reg, tag)
        invalid_count += int(is_invalid)
        for address, value in tile:
            records.append((1, 1, 0, address, value))
        by_address = {address: (value, check) for address, value, check in descriptor}
        for address in [1] + list(range(16, 32)) + [0]:
            if address in by_address:
                value, check = by_address[address]
                records.append((1, int(check), 1, address, value))
            else:
                records.append((0, 0, 1, address, 0))
    if corrupt:
        candidates = [i for i, r in enumerate(records) if r[0] and r[1] and (r[2] == (corrupt == "descriptor"))]
        i = rng.choice(candidates)
        present, check, desc, address, value = records[i]
        records[i] = (present, check, desc, address, value ^ 1)
        print("corrupted %s word %d (address %d)" % (corrupt, i, address))
    with open(os.path.join(folder, "ingress_beats.hex"), "w") as out:
        for last, tag, count, n_grid, u_reg, data in beats:
            value = (last << 172) | (tag << 164) | (count << 159) | (n_grid << 150) | (u_reg << 128) | data
            out.write(hexline(value, 44) + "\n")
    with open(os.path.join(folder, "ingress_expect.hex"), "w") as out:
        for present, check, desc, address, value in records:
            out.write(hexline((present << 71) | (check << 70) | (desc << 69) | (address << 64) | value, 18) + "\n")
    with open(os.path.join(folder, "ingress_counts.hex"), "w") as out:
        for value in (len(beats), len(started), framing, strikes_errors, invalid_count):
            out.write(hexline(value, 8) + "\n")
    print("ingress: %d beats, %d slices started, %d framing errors, %d strike errors, %d invalid"
          % (len(beats), len(started), framing, strikes_errors, invalid_count))


# egress slices
def random_positive(rng, low=1, high=254):
    return random_normal(rng, low, high)


def prefactor_bits(discount, forward, strike):
    root_f = model.f32sqrt(model.bits_f32(forward))
    root_k = model.f32sqrt(model.bits_f32(strike))
    value = model.f32mul(model.f32mul(model.bits_f32(discount), model.f32mul(root_f, root_k)), model.INV_PI_F32)
    return f32(value)


def tie_sum(rng):
    """A magnitude whose rounding to 24 bits is exactly halfway."""
    length = rng.randint(25, 44)
    drop = length - 24
    keep = (1 << 23) | rng.getrandbits(23)
    return (keep << drop) | (1 << (drop - 1))


def random_sum(rng):
    choice = rng.random()
    if choice < 0.05:
        value = rng.choice([0, 1, -1, (1 << 43) - 1, -(1 << 43), 1 << 17, -(1 << 17)])
    elif choice < 0.25:
        value = tie_sum(rng) * rng.choice([1, -1])
    elif choice < 0.45:
        value = rng.getrandbits(rng.randint(1, 30)) * rng.choice([1, -1])
    else:
        value = model.wrap(rng.getrandbits(44), model.SUM_BITS)
    return max(-(1 << 43), min((1 << 43) - 1, value))


def real_slices():
    """A few slices priced end to end by the model."""
    out = []
    cases = [
        (TYPICAL, [80 + 2.5 * s for s in range(16)], 16, 48.0, 0x21),
        (MEAN_REVERTING, [0.8, 0.9, 1.0, 1.1, 1.2], 32, 60.0, 0x5A),
        (STRESSED, [500.0, 800.0, 1000.0, 1500.0, 3000.0, 5000.0], 16, 32.0, 0xC3),
    ]
    for params, strikes, n_grid, truncation, tag in cases:
        u_reg = int(truncation * (1 << model.U_FRAC))
        prices, totals = model.price_slice(params, strikes, n_grid, u_reg, tag)
        bits = {name: f32(params[name]) for name in NAMES}
        out.append((tag, bits["F"], bits["D"], [f32(k) for k in strikes], totals, prices))
    return out


def egress_slice(rng, tag, df_bits, prefactors, sums, invalid):
    prices = []
    for s, total in enumerate(sums):
        if invalid:
            prices.append((1, NAN_BITS))
            continue
        integral = model.sum_to_f32(total)
        term = mul(model.bits_f32(prefactors[s]), integral)
        prices.append((0, f32(sub(model.bits_f32(df_bits), term))))
    return (tag, len(sums), int(invalid), df_bits, prefactors, sums, prices)


def make_egress(rng, slices):
    out = []
    for tag, forward, discount, strikes, totals, prices in real_slices():
        df_bits = f32(model.f32mul(model.bits_f32(discount), model.bits_f32(forward)))
        prefactors = [prefactor_bits(discount, forward, k) for k in strikes]
        entry = egress_slice(rng, tag, df_bits, prefactors, totals, False)
        assert [p for _, p in entry[6]] == [p[3] for p in prices]
        out.append(entry)
    for _ in range(slices):
        tag = rng.getrandbits(8)
        count = rng.randint(1, 16)
        style = rng.random()
        sums = [random_sum(rng) for _ in range(count)]
        invalid = rng.random() < 0.08
        if style < 0.5:
            forward, discount = random_positive(rng), random_positive(rng)
            if rng.random() < 0.5:
                forward, discount = random_positive(rng, 100, 150), random_positive(rng, 120, 127)
            strikes = [random_positive(rng) if rng.random() < 0.3 else random_positive(rng, 110, 150)
                       for _ in range(count)]
            strikes = [f32(np.float32(rng.choice(EXTREME_STRIKES))) if rng.random() < 0.1 else k for k in strikes]
            df_bits = f32(model.f32mul(model.bits_f32(discount), model.bits_f32(forward)))
            prefactors = [prefactor_bits(discount, forward, k) for k in strikes]
        elif style < 0.62:
            # small sums times odd significands, and D*F less an odd number of half units in its last place
            prefactors = []
            df_bits = random_positive(rng, 100, 150)
            df_exponent = ((df_bits >> 23) & 0xFF) - 127
            for s in range(count):
                if rng.random() < 0.5:
                    sums[s] = rng.choice([3, 5, 7, 11, 13, -3, -5, -7]) * (1 << rng.randint(0, 20))
                    prefactors.append(random_positive(rng, 100, 150) | 1)
                else:
                    sums[s] = 1 << 17
                    half_units = 2 * rng.randint(0, 7) + 1
                    prefactors.append(f32(np.float32(half_units * 2.0 ** (df_exponent - 24 - rng.randint(0, 1)))))
        elif style < 0.7:
            # D*F close to P * I, so that the difference cancels or falls below the normal range
            prefactors = [rng.choice([0x3F800000, 0x00800000, 0x01000000, random_positive(rng, 1, 20)])
                          for _ in range(count)]
            s = rng.randrange(count)
            integral = model.sum_to_f32(sums[s])
            term = model.f32mul(model.bits_f32(prefactors[s]), integral)
            df_bits = f32(abs(term))
            if rng.random() < 0.5 and 0 < df_bits < 0x7F800000:
                df_bits += rng.randint(-3, 3)
            df_bits = max(0, min(0x7F7FFFFF, df_bits))
            if df_bits < 0x00800000:
                # D*F is flushed to zero below the normal range, so it is never subnormal
                df_bits = rng.choice([0, 0x00800000])
        else:
            specials = [0x00000000, 0x7F800000, 0x7F7FFFFF, 0x00800000, 0x3F800000]
            df_bits = rng.choice(specials + [random_positive(rng)])
            prefactors = [rng.choice(specials + [random_positive(rng)] * 3) for _ in range(count)]
        if invalid:
            df_bits = rng.getrandbits(31)
            prefactors = [rng.getrandbits(31) for _ in range(count)]
        out.append(egress_slice(rng, tag, df_bits, prefactors, sums, invalid))
    return out


def write_egress(rng, folder, slices, corrupt):
    entries = make_egress(rng, slices)
    if corrupt == "price":
        i = rng.randrange(len(entries))
        tag, count, invalid, df_bits, prefactors, sums, prices = entries[i]
        s = rng.randrange(count)
        flag, value = prices[s]
        prices[s] = (flag, value ^ 1)
        print("corrupted price of slice %d strike %d" % (i, s))
    with open(os.path.join(folder, "egress_slices.hex"), "w") as out:
        for tag, count, invalid, df_bits, prefactors, sums, prices in entries:
            out.write(hexline((invalid << 45) | (count << 40) | (tag << 32) | df_bits, 32) + "\n")
            for s in range(16):
                if s < count:
                    flag, price = prices[s]
                    value = (flag << 108) | (price << 76) | ((sums[s] & ((1 << 44) - 1)) << 32) | prefactors[s]
                else:
                    value = 0
                out.write(hexline(value, 32) + "\n")
    with open(os.path.join(folder, "egress_counts.hex"), "w") as out:
        out.write(hexline(len(entries), 8) + "\n")
    print("egress: %d slices, %d prices" % (len(entries), sum(e[1] for e in entries)))
    print("halfway cases: %d products, %d differences" % (TIES["product"], TIES["difference"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "..", "..", "build", "unit", "io"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ingress-slices", type=int, default=1500)
    parser.add_argument("--egress-slices", type=int, default=1200)
    parser.add_argument("--corrupt", choices=["tile", "descriptor", "price"])
    args = parser.parse_args()
    warnings.simplefilter("ignore")
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    write_ingress(rng, args.out, args.ingress_slices, args.corrupt if args.corrupt != "price" else None)
    write_egress(rng, args.out, args.egress_slices, args.corrupt)


if __name__ == "__main__":
    main()
