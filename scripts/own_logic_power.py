#!/usr/bin/env python3
"""The top's own logic power (power_mw less macro_power_mw) from a sign-off report, against its target."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run that made the power item")
    parser.add_argument("--max-mw", type=float, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            figures = json.load(handle)["figures"]
        total = float(figures["power_mw"])
        tiles = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"own logic power: FAIL, {arguments.report} has no power figures ({error})")
        return 1

    own = total - tiles
    verdict = "PASS" if own <= arguments.max_mw else "FAIL"
    print(f"own logic power: {verdict}, {own:.2f} mW ({total:.2f} mW less the tiles' {tiles:.2f} mW), "
          f"target at most {arguments.max_mw} mW")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
