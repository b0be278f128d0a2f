#!/usr/bin/env python3
"""Write the tile testbench's inputs and expected results.

The broadcast words, the partial sums of tile_sums() and the schedule model's cycle count
are written for each slice to the output folder (build/unit/tile by default). The files
are generated and not kept in the repository.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import cfp_model as model  # noqa: E402
import cfp_schedule as schedule  # noqa: E402

# start word at the tile's port to the sequencer's first issue: port register, decision register
ISSUE_LEAD = 2

TYPICAL = dict(kappa=1.5, theta=0.04, sigma=0.5, rho=-0.7, v0=0.04, tau=1.0, F=100.0, D=0.97)
SHORT = dict(kappa=3.0, theta=0.09, sigma=0.3, rho=-0.5, v0=0.09, tau=0.25, F=50.0, D=0.99)
STRESSED = dict(kappa=0.5, theta=0.06, sigma=0.9, rho=-0.9, v0=0.02, tau=5.0, F=1000.0, D=0.8)
MEAN_REVERTING = dict(kappa=6.0, theta=0.02, sigma=0.2, rho=0.3, v0=0.05, tau=2.0, F=1.0, D=1.0)

# (parameters, strikes, N, U, tile index, reset in mid-slice)
SLICES = [
    (TYPICAL, [80 + 2.5 * s for s in range(16)], 256, 48.0, 0, False),
    (TYPICAL, [80 + 2.5 * s for s in range(16)], 256, 48.0, 15, False),
    (SHORT, [40, 45, 50, 55, 60], 64, 48.0, 7, False),
    (TYPICAL, [80 + 2.5 * s for s in range(16)], 256, 48.0, 5, True),
    (MEAN_REVERTING, [1.0], 16, 60.0, 3, False),
    (STRESSED, [500, 650, 800, 900, 1000, 1100, 1300, 1500, 1700, 2000, 2300, 2600, 3000, 3500, 4000, 5000],
     128, 32.0, 9, False),
    (MEAN_REVERTING, [0.8, 0.9, 1.0, 1.1, 1.2, 0.7, 1.3, 0.6, 1.5, 0.5, 2.0, 0.4], 256, 60.0, 10, False),
]


def random_slice(rng):
    params = dict(kappa=rng.uniform(0.5, 6.0), theta=rng.uniform(0.01, 0.1), sigma=rng.uniform(0.1, 1.0),
                  rho=rng.uniform(-0.95, 0.5), v0=rng.uniform(0.01, 0.1), tau=rng.uniform(0.1, 5.0),
                  F=rng.uniform(1.0, 1000.0), D=rng.uniform(0.8, 1.0))
    strikes = [params["F"] * rng.uniform(0.5, 2.0) for _ in range(rng.randint(1, 16))]
    return params, strikes, 16 * rng.randint(1, 16), rng.uniform(10.0, 63.0), rng.randrange(16), False

ADDRESSES = {"kappa": 1, "theta": 2, "sigma": 3, "rho": 4, "v0": 5, "tau": 6, "F": 7}


def word(fixed, mant_exp):
    mant, exp = mant_exp
    return (fixed & 0xFFFFF) | (mant << 20) | ((exp & 0x1FF) << 40)


def broadcast(words, strikes, tag, rng):
    out = []
    for name, address in ADDRESSES.items():
        fixed = words.fixed.get(name, 0)
        mant_exp = words.mant.get(name, (0, 0))
        out.append((address, word(fixed, mant_exp)))
    out.append((8, word(words.du, words.mant["du"])))
    for s in range(16):
        if s < len(strikes):
            out.append((16 + s, word(0, words.strike_mant[s])))
        else:
            out.append((16 + s, rng.getrandbits(49)))
    rng.shuffle(out)
    start = tag | (len(strikes) << 8) | (words.m << 13) | (int(words.invalid) << 17)
    out.append((0, start))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "..", "..", "build", "unit", "tile"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--contexts", type=int, default=12, help="NODE_CONTEXTS of the tile")
    parser.add_argument("--random", type=int, default=4, help="random slices after the fixed ones")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    bcast_lines, psum_lines, slice_lines = [], [], []
    slices = SLICES + [random_slice(rng) for _ in range(args.random)]
    for tag, (params, strikes, n_grid, u_value, tile, reset) in enumerate(slices):
        u_reg = int(u_value * 2 ** model.U_FRAC)
        words = model.SliceWords(params, [float(k) for k in strikes], n_grid, u_reg)
        sums = model.tile_sums(words, tile)
        cycles = schedule.simulate(args.contexts, words.nodes, len(strikes)) + ISSUE_LEAD
        for address, data in broadcast(words, strikes, tag, rng):
            bcast_lines.append("%02x%016x" % (address, data))
        for s in range(16):
            value = sums[s] & ((1 << 40) - 1) if s < len(strikes) else 0
            psum_lines.append("%010x" % value)
        slice_lines.append("%x%x%02x%02x%04x" % (int(reset), tile, len(strikes), words.nodes, cycles))
        print("slice %d: tile %2d  N %3d  strikes %2d  nodes %2d  model cycles %d%s"
              % (tag, tile, n_grid, len(strikes), words.nodes, cycles - ISSUE_LEAD,
                 "  reset in mid-slice" if reset else ""))
    slice_lines.append("f" * 10)

    for name, lines in (("bcast.hex", bcast_lines), ("psum.hex", psum_lines), ("slices.hex", slice_lines)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
