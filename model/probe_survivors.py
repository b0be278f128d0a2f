#!/usr/bin/env python3
"""How often two of the top's surviving mutants change a result, in the bit-exact model.

Survivor 22 (complement bit 0 of cfp_const_mul_invln2_16 stuck at 1) adds 2**12 to the range
reduction's product x * INVLN2_16 when x is odd. Every 22-bit x is tried: the count of those whose
exponent n changes, and of those whose EXP or FIN result changes for any of 26 imaginary parts.

Survivor 29 (bit 2 into the complement of cfp_const_mul_inv2pi_q stuck at 0) adds 2**9 + 2**11 + 2**12
to the radians-to-turns product when bit 2 of its input is 1. The fault is applied to the input that the
model converts (the RTL halves or complements it first for some operations, so this count is an
estimate), over the slices of the tile bench's cases: the count of conversions and of tile sums that
change.

Prints the counts; exits 1 if the model cannot be read or a count is zero where the fault must act.
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import cfp_model as model  # noqa: E402
import gen_tile_cases as tile_cases  # noqa: E402


def survivor_22():
    exact = model.exp_reduce

    def faulty(re):
        n = (re * model.INVLN2_16 + (1 << 27) + ((re & 1) << 12)) >> 28
        return n, (re << 4) - n * model.LN2_16

    moved = [re for re in range(-(1 << 21), 1 << 21) if faulty(re)[0] != exact(re)[0]]
    rng = random.Random(22)
    parts = [0, 1000, 12345, -54321, 200000, -300000] + [rng.randrange(-(1 << 19), 1 << 19) for _ in range(20)]
    changed = set()
    for re in moved:
        for im in parts:
            want = (model.cordic_exp(re, im), model.cordic_fin(re, im, 777), model.cordic_exp_real(re))
            model.exp_reduce = faulty
            got = (model.cordic_exp(re, im), model.cordic_fin(re, im, 777), model.cordic_exp_real(re))
            model.exp_reduce = exact
            if got != want:
                changed.add(re)
    print("survivor 22: n changes for %d of %d inputs; an EXP or FIN result for %d of them"
          % (len(moved), 1 << 22, len(changed)))
    return len(moved)


def survivor_29():
    exact = model.w_to_turns
    counts = {"conversions": 0, "changed": 0}

    def faulty(value):
        product = value * model.INV2PI_Q
        if (value >> 2) & 1:
            product += (1 << 9) + (1 << 11) + (1 << 12)
        turns = model.wrap(model.rhu(product, 20), model.Z_BITS)
        counts["conversions"] += 1
        counts["changed"] += turns != exact(value)
        return turns

    slices = 0
    sums_changed = 0
    for name, build in tile_cases.RUNS.items():
        items, _ = build(random.Random(name))
        for item in items:
            words = model.SliceWords(item.params, item.strikes, item.grid, item.trunc)
            for key, exponent in item.exponents.items():
                if isinstance(key, int):
                    words.strike_mant[key] = (words.strike_mant[key][0], exponent)
                else:
                    words.mant[key] = (words.mant[key][0], exponent)
            want = model.tile_sums(words, item.tile)
            model.w_to_turns = faulty
            got = model.tile_sums(words, item.tile)
            model.w_to_turns = exact
            slices += 1
            sums_changed += got != want
    print("survivor 29: %d of %d conversions change; tile sums change in %d of %d slices of the tile cases"
          % (counts["changed"], counts["conversions"], sums_changed, slices))
    return counts["conversions"]


def main():
    if survivor_22() == 0 or survivor_29() == 0:
        print("a fault never acted: the probe does not reach it")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
