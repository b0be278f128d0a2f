#!/usr/bin/env python3
import argparse
import math
import random
import struct
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cfp_model as model
import cfp_reference as reference

BOUND = 2.0e-2
GRIDS = [(n, u) for n in (16, 64, 256) for u in (4.0, 24.0, 63.984375)]
TYPICAL = dict(kappa=1.5, theta=0.04, sigma=0.5, rho=-0.7, v0=0.04, tau=1.0, F=100.0, D=0.97)

CASES = [
    ("typical", {}),
    ("short maturity", dict(tau=0.01)),
    ("long maturity", dict(tau=7.9)),
    ("fast reversion", dict(kappa=10.0, sigma=1.0, rho=-0.5)),
    ("high vol of vol", dict(kappa=0.5, theta=0.5, sigma=5.0, rho=-0.5)),
    ("highest vol of vol", dict(kappa=0.2, theta=0.5, sigma=7.5, rho=0.0, v0=0.5)),
    ("low vol of vol", dict(kappa=0.5, theta=0.015, sigma=0.0625, rho=0.0, v0=0.02)),
    ("a near 8", dict(kappa=2.0, theta=0.6, sigma=0.4, rho=-0.5)),
    ("kappa a tau at 40", dict(kappa=4.0, theta=0.08, sigma=0.4, rho=-0.5, tau=5.0)),
    ("a near 2, beta 1/16", dict(kappa=0.02, theta=0.39, sigma=0.0625, rho=0.0, v0=0.001, tau=1.1)),
    ("a near 8, beta 0.3", dict(kappa=0.02, theta=37.0, sigma=0.3146, rho=-0.3, v0=0.06, tau=0.2)),
    ("rho -0.99", dict(rho=-0.99, v0=0.06)),
    ("rho +0.99", dict(rho=0.99, v0=0.06)),
    ("high variance", dict(kappa=1.0, theta=0.5, sigma=1.0, rho=-0.5, v0=1.0)),
    ("low variance", dict(theta=0.001, v0=0.001)),
    ("large forward", dict(F=1.0e30, D=0.5)),
    ("small forward", dict(F=1.0e-30, D=1.0)),
    ("extreme strikes", {}),
]

def bits(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


# slices that break only the coupling of a and beta, with the grids on which they exceed the bound
OUTSIDE = [
    ("a 7.0, beta 0.083", dict(kappa=bits(0x3CB18CD0), theta=bits(0x40131290), sigma=bits(0x3DAC33C2),
                               rho=bits(0xBE2468EE), v0=bits(0x3BEAB47C), tau=bits(0x3FFCF4EF),
                               F=bits(0x42CB19A6), D=bits(0x3ED50102)), [(144, 58.0)]),
    ("a 7.4, beta 0.064", dict(kappa=0.0439, theta=0.759, sigma=0.0671, rho=0.283, v0=0.0432, tau=0.317,
                               F=100.0, D=0.97), [(16, 4.0), (64, 46.0), (256, 63.984375)]),
]

EXTREME_STRIKES = [1e-30, 1e-10, 1e-3, 1.0, 50.0, 90.0, 100.0, 110.0,
                   200.0, 1e4, 1e10, 1e20, 1e30, 4e36, 1e38, 3e38]


def fp32(value):
    return float(np.float32(value))


def in_range(p):
    a = p["kappa"] * p["theta"] / p["sigma"] ** 2
    beta = p["sigma"] * math.sqrt(1 - p["rho"] ** 2)
    xi = p["kappa"] - p["sigma"] * p["rho"] / 2 - 1j * p["sigma"] * p["rho"]
    d_square = xi * xi + 1.25 * p["sigma"] ** 2
    return (p["sigma"] < 8 and p["tau"] < 8 and abs(p["rho"]) < 1
            and a < 8 and a * p["tau"] < 100 and abs(d_square) < 128
            and beta >= 1 / 16 and (a < 2 or beta >= 0.3) and p["v0"] <= 16 * beta ** 2
            and p["kappa"] * a * p["tau"] <= 40
            and math.isfinite(fp32(p["D"] * p["F"])))


def strike_spread(forward):
    return [fp32(forward * math.exp(x)) for x in np.linspace(-1.5, 1.5, 16)]


def slice_errors(params, strikes, n_grid, u_max, exact=None):
    prices, _ = model.price_slice(params, strikes, n_grid, round(u_max * 2 ** 16))
    grid = reference.price_grid(params, strikes, n_grid, u_max)
    model_error = 0.0
    grid_error = 0.0
    for s, strike in enumerate(strikes):
        scale = params["D"] * max(params["F"], math.sqrt(params["F"] * strike))
        tag, index, flags, bits = prices[s]
        price = float(model.bits_f32(bits))
        error = abs(price - grid[s]) / scale
        if flags or not math.isfinite(error):
            error = math.inf
        model_error = max(model_error, error)
        if exact is not None:
            grid_error = max(grid_error, abs(grid[s] - exact[s]) / scale)
    return model_error, grid_error


def random_slice(rng, edge=False):
    def log_uniform(low, high):
        return math.exp(rng.uniform(math.log(low), math.log(high)))

    while True:
        p = dict(kappa=log_uniform(0.01, 11.3), theta=log_uniform(0.001, 2.0),
                 sigma=log_uniform(0.0625, 7.99), rho=rng.uniform(-0.995, 0.995),
                 v0=log_uniform(0.001, 2.0), tau=log_uniform(0.005, 7.99),
                 F=log_uniform(1e-3, 1e6), D=log_uniform(0.2, 1.0))
        if edge:
            # small kappa and a or beta just inside the coupling row, where the error is largest
            if rng.random() < 0.5:
                a, beta = rng.uniform(1.6, 2.0), log_uniform(0.0625, 0.3)
            else:
                a, beta = log_uniform(2.0, 8.0), rng.uniform(0.3, 0.36)
            p["kappa"] = log_uniform(0.005, 0.2)
            p["tau"] = log_uniform(0.001, 7.99)
            p["sigma"] = beta / math.sqrt(1 - p["rho"] ** 2)
            p["theta"] = a * p["sigma"] ** 2 / p["kappa"]
            p["v0"] = log_uniform(1e-4, min(2.0, 16 * beta ** 2))
        p = {name: fp32(value) for name, value in p.items()}
        if in_range(p):
            n_grid = 16 * rng.randint(1, 16)
            u_max = rng.randint(32, 4095) / 64
            return p, n_grid, u_max


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=float, default=BOUND)
    parser.add_argument("--random", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--judge-outside", action="store_true",
                        help="hold the slices outside the range to the bound as well")
    args = parser.parse_args()

    rows = []

    # named cases on every grid
    for name, changes in CASES:
        params = {key: fp32(value) for key, value in {**TYPICAL, **changes}.items()}
        if not in_range(params):
            print("case %r lies outside the configuration range" % name)
            return 1
        if name == "extreme strikes":
            strikes = [fp32(k) for k in EXTREME_STRIKES]
        else:
            strikes = strike_spread(params["F"])
        exact = reference.price_exact(params, strikes)
        worst = (-1.0, None, None)
        best_grid = math.inf
        for n_grid, u_max in GRIDS:
            error, grid_error = slice_errors(params, strikes, n_grid, u_max, exact)
            if error > worst[0]:
                worst = (error, n_grid, u_max)
            best_grid = min(best_grid, grid_error)
        rows.append((name, len(GRIDS), worst, "%.1e" % best_grid))

    # random slices over the whole range, then along the edge of the coupling row
    for edge, label in ((False, "random, seed %d"), (True, "edge, seed %d")):
        rng = random.Random(args.seed)
        worst = (-1.0, None, None)
        for _ in range(args.random):
            params, n_grid, u_max = random_slice(rng, edge)
            error, _ = slice_errors(params, strike_spread(params["F"]), n_grid, u_max)
            if error > worst[0]:
                worst = (error, n_grid, u_max)
        if args.random:
            rows.append((label % args.seed, args.random, worst, "-"))

    # slices outside the range, which must exceed the bound
    outside = []
    for name, changes, grids in OUTSIDE:
        params = {key: fp32(value) for key, value in changes.items()}
        if in_range(params):
            print("slice %r lies inside the configuration range" % name)
            return 1
        worst = (-1.0, None, None)
        for n_grid, u_max in grids:
            error, _ = slice_errors(params, strike_spread(params["F"]), n_grid, u_max)
            if error > worst[0]:
                worst = (error, n_grid, u_max)
        outside.append(("outside: " + name, len(grids), worst, "-"))

    rule = "%s %s %s %s %s %s" % ("=" * 28, "=" * 6, "=" * 11, "=" * 4, "=" * 9, "=" * 10)
    print(rule)
    print("%-28s %6s %11s %4s %9s %10s" % ("case", "slices", "error", "N", "U", "grid error"))
    print(rule)
    for name, count, (error, n_grid, u_max), grid_text in rows + outside:
        print("%-28s %6d %11.2e %4d %9.6f %10s" % (name, count, error, n_grid, u_max, grid_text))
    print(rule)

    inside_bound = [row[0] for row in outside if row[2][0] <= args.bound]
    if inside_bound and not args.judge_outside:
        print("within the bound outside the range: %s" % ", ".join(inside_bound))
        return 1
    if args.judge_outside:
        rows += outside
    failed = [row[0] for row in rows if not row[2][0] <= args.bound]
    largest = max(row[2][0] for row in rows)
    if failed:
        print("largest error %.2e exceeds the bound %.1e: %s" % (largest, args.bound, ", ".join(failed)))
        return 1
    print("largest error %.2e is within the bound %.1e" % (largest, args.bound))
    return 0


if __name__ == "__main__":
    sys.exit(main())
