#!/usr/bin/env python3
# ==============================================================================
# check_hold_margin.py : hold margin left in the block for the SoC
# ==============================================================================

import argparse
import json
import sys

# Flat timing at the top reads hold inside a block 4 to 6 ps worse than the
# block alone, so sign-off's hold slack at FF must keep this much beyond the
# 10 ps uncertainty.
MIN_HOLD_PS = 6.0
MODES = ["func", "mbist", "shift"]
CORNER = "FF"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"hold margin: FAIL, no figures in {args.report}: {error}")

    failed = False
    for mode in MODES:
        key = f"hold_slack_{mode}_{CORNER}_ns"
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            print(f"hold margin: {key} missing or not a number ({value!r})")
            failed = True
            continue
        slack_ps = 1000.0 * value
        verdict = "ok" if slack_ps >= MIN_HOLD_PS else "below"
        failed |= slack_ps < MIN_HOLD_PS
        print(f"hold margin: {mode:<6}{CORNER}  {slack_ps:8.1f} ps  (at least {MIN_HOLD_PS:.1f})  {verdict}")

    if failed:
        print("hold margin: FAIL")
        return 1
    print("hold margin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
