#!/usr/bin/env python3
# ============================================================================
# sram_power.py
# Power floor of each list memory in the lane's power report
# ============================================================================

import argparse
import os
import sys
import tomllib

SRAM = "fakeram_256x128"
FLOOR_MW = 4.0


def fail(text):
    print(f"FAIL sram_power: {text}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default="build/signoff/mdet_lane/power/instances.tsv")
    parser.add_argument("--limits", default="signoff/mdet_lane.limits.toml")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Added power from the locked limits
    # ------------------------------------------------------------------------

    if not os.path.exists(args.limits):
        return fail(f"{args.limits} not found")
    with open(args.limits, "rb") as source:
        limits = tomllib.load(source)
    added_mw = limits.get("power", {}).get("macro_mw", {}).get(SRAM)
    if not isinstance(added_mw, (int, float)):
        return fail(f"{args.limits} gives no [power] macro_mw for {SRAM}")

    # ------------------------------------------------------------------------
    # Power report
    # ------------------------------------------------------------------------

    # The sign-off power check writes one row an instance, in watts, with
    # the view's own power only. Lines starting with # are notes.
    if not os.path.exists(args.report):
        return fail(f"no power report at {args.report}; run the lane's full sign-off first")
    with open(args.report) as source:
        lines = [line.rstrip("\n") for line in source if line.strip() and not line.startswith("#")]
    if not lines:
        return fail(f"{args.report} is empty")
    header = lines[0].split("\t")
    if "instance" not in header or "cell" not in header or "total_w" not in header:
        return fail(f"{args.report} has no instance, cell and total_w columns: {lines[0]}")
    columns = {name: index for index, name in enumerate(header)}

    totals = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            return fail(f"{args.report} line {number} has {len(fields)} fields, {len(header)} expected")
        if fields[columns["cell"]] != SRAM:
            continue
        try:
            watts = float(fields[columns["total_w"]])
        except ValueError:
            return fail(f"{args.report} line {number}: {fields[columns['total_w']]!r} is no number")
        totals[fields[columns["instance"]]] = watts * 1e3 + added_mw
    if not totals:
        return fail(f"no {SRAM} instance in {args.report}")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    for name, milliwatts in sorted(totals.items()):
        print(f"  {name:60s} {milliwatts - added_mw:7.3f} mW + {added_mw:.3f} mW = {milliwatts:7.3f} mW")
    low = {name: milliwatts for name, milliwatts in totals.items() if milliwatts < FLOOR_MW}
    least = min(totals, key=totals.get)
    figures = (f"{len(totals)} {SRAM}, least {totals[least]:.3f} mW ({least}) "
               f"with {added_mw} mW added, at least {FLOOR_MW} mW")
    if low:
        print(f"FAIL sram_power: {len(low)} below the floor; {figures}")
        return 1
    print(f"PASS sram_power: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
