#!/usr/bin/env python3
# ============================================================================
# cell_classes.py
# Cell classes of both levels, by stage and unit
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

LANES = 8

STAGES = [
    ("Synthesis", "1_synth.v"),
    ("Floorplan", "2_floorplan.odb"),
    ("Scan", "4_scan.odb"),
    ("Placed", "6_repair.odb"),
    ("Clock tree", "8_cts.odb"),
    ("Hold", "9_hold.odb"),
    ("Global route", "10_global_route.odb"),
    ("Final", "12_final.odb"),
]

# classes counted as cells, in table order, then those counted apart
CELL_CLASSES = [
    ("logic", "Logic gates"),
    ("inverter", "Inverters"),
    ("scan_flop", "Flops on scan chains"),
    ("sequential", "Other sequential"),
    ("synthesis_buffer", "Buffers from synthesis"),
    ("port", "Port buffers"),
    ("repair", "Repair buffers"),
    ("clock", "Clock tree"),
    ("hold", "Hold buffers"),
    ("tie", "Tie cells"),
]
APART_CLASSES = [
    ("macro", "SRAM macros"),
    ("tap", "Tap cells"),
    ("filler", "Fillers"),
]
KNOWN = {key for key, _ in CELL_CLASSES + APART_CLASSES} | {"block"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Counts of one netlist or database
# ----------------------------------------------------------------------------

def count(path, top, block_lef, scratch):
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    output = os.path.join(scratch, os.path.basename(path) + f".{top}.tsv")
    environment = dict(os.environ, CELL_SOURCE=path, CELL_OUTPUT=output,
                       CELL_TOP=top, CELL_BLOCK_LEF=block_lef or "")
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "tests/cell_classes.tcl"],
        env=environment, capture_output=True, text=True)
    failure = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    if failure:
        raise Failure(failure[-1][len("FAIL cell_classes: "):])
    if result.returncode != 0 or not os.path.isfile(output):
        last = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
        raise Failure(f"openroad stopped with code {result.returncode} on {path}: {last[0]}")

    table = {}
    instances = None
    summed = 0
    with open(output) as source:
        for line_number, line in enumerate(source, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) == 2 and fields[0] == "instances":
                    instances = int(fields[1])
                    continue
                if len(fields) != 4 or fields[1] not in KNOWN:
                    raise ValueError
                cells, cell_area = int(fields[2]), float(fields[3])
            except ValueError:
                raise Failure(f"{output} line {line_number} is not a count: {line.strip()}")
            table[(fields[0], fields[1])] = (cells, cell_area)
            summed += cells
    if instances is None or instances != summed:
        raise Failure(f"{output} counts {summed} instances against {instances}")
    return table


def synthesized_modules(netlist):
    """Instance path of each kept unit to its module, from the module names
    that synthesis gives, MODULE$TOP.PATH."""
    modules = {}
    with open(netlist) as source:
        for line in source:
            match = re.match(r"module \\(\w+)\$\w+\.(\S+) ", line)
            if match:
                modules[match.group(2)] = match.group(1)
    return modules


def by_class(table, cell_class):
    cells = sum(value[0] for key, value in table.items() if key[1] == cell_class)
    area = sum(value[1] for key, value in table.items() if key[1] == cell_class)
    return cells, area


def cell_total(table):
    keys = {key for key, _ in CELL_CLASSES}
    cells = sum(value[0] for key, value in table.items() if key[1] in keys)
    area = sum(value[1] for key, value in table.items() if key[1] in keys)
    return cells, area


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def rst_table(header, rows, total_rows=0):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index]))
        return " ".join(cells).rstrip()

    lines = [rule, line(header), rule]
    lines += [line(row) for row in rows[:len(rows) - total_rows]]
    if total_rows:
        lines.append(" ".join("-" * width for width in widths))
        lines += [line(row) for row in rows[len(rows) - total_rows:]]
    lines.append(rule)
    return "\n".join(lines)


def class_table(lane, top):
    lane_synth, lane_final = lane["Synthesis"], lane["Final"]
    top_synth, top_final = top["Synthesis"], top["Final"]
    header = ["Class", "Lane synth", "Lane final", "Lane um2", "Top synth", "Top final", "Top um2",
              "Die final", "Die um2"]

    def row(label, counts):
        (a, _), (b, b_area), (c, _), (d, d_area) = counts
        return [label, number(a), number(b), area(b_area), number(c), number(d), area(d_area),
                number(LANES * b + d), area(LANES * b_area + d_area)]

    rows = [row(label, [by_class(table, key) for table in (lane_synth, lane_final, top_synth, top_final)])
            for key, label in CELL_CLASSES]
    rows.append(row("Cells", [cell_total(table) for table in (lane_synth, lane_final, top_synth, top_final)]))
    rows += [row(label, [by_class(table, key) for table in (lane_synth, lane_final, top_synth, top_final)])
             for key, label in APART_CLASSES]
    return rst_table(header, rows, total_rows=1 + len(APART_CLASSES))


def unit_table(level, stages, modules):
    synth, final = stages["Synthesis"], stages["Final"]
    units = sorted({key[0] for key in list(synth) + list(final)})
    groups = {}
    for unit in units:
        if unit == "":
            continue
        if unit not in modules:
            raise Failure(f"{level}: unit {unit} has no module in the synthesized netlist")
        groups.setdefault(modules[unit], []).append(unit)

    cell_keys = {key for key, _ in CELL_CLASSES}

    def sums(table, members, classes):
        cells = sum(value[0] for key, value in table.items() if key[0] in members and key[1] in classes)
        cell_area = sum(value[1] for key, value in table.items() if key[0] in members and key[1] in classes)
        return cells, cell_area

    def row(label, copies, members):
        synth_cells = sums(synth, members, cell_keys)[0]
        final_cells, final_area = sums(final, members, cell_keys)
        return [label, copies, number(synth_cells), number(final_cells),
                number(sums(final, members, {"hold"})[0]), number(sums(final, members, {"clock"})[0]),
                number(sums(final, members, {"repair", "port", "synthesis_buffer"})[0]), area(final_area)]

    header = ["Unit", "Copies", "Synthesis", "Final", "Hold", "Clock tree", "Other buffers", "Final um2"]
    rows = []
    for module in sorted(groups, key=lambda name: -sums(final, groups[name], cell_keys)[0]):
        rows.append(row(f"``{module}``", len(groups[module]), groups[module]))
    rows.append(row("Level, no single unit", "", [""]))
    rows.append(row("Total", "", units))
    return rst_table(header, rows, total_rows=1)


def stage_table(stages):
    header = ["Class"] + [label for label, _ in STAGES]
    rows = []
    for key, label in CELL_CLASSES:
        rows.append([label] + [number(by_class(stages[stage], key)[0]) for stage, _ in STAGES])
    rows.append(["Cells"] + [number(cell_total(stages[stage])[0]) for stage, _ in STAGES])
    rows.append(["Cell area, um2"] + [area(cell_total(stages[stage])[1]) for stage, _ in STAGES])
    return rst_table(header, rows, total_rows=2)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--lane-run", default="lane")
    parser.add_argument("--top-run", default="top")
    parser.add_argument("--output", default="-")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    if args.output != "-":
        args.output = os.path.abspath(args.output)
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    if shutil.which("openroad") is None:
        print("FAIL cell_classes: openroad not found")
        return 1

    counts = {}
    modules = {}
    try:
        with tempfile.TemporaryDirectory() as scratch:
            block_lef = os.path.join(args.build, "mdet_lane", "final", "mdet_lane.lef")
            for level, lef in (("mdet_lane", None), ("mdet", block_lef)):
                folder = os.path.join(args.build, level)
                counts[level] = {}
                for label, name in STAGES:
                    counts[level][label] = count(os.path.join(folder, name), level, lef, scratch)
                modules[level] = synthesized_modules(os.path.join(folder, "1_synth.v"))
        blocks = by_class(counts["mdet"]["Final"], "block")[0]
        if blocks != LANES:
            raise Failure(f"the top's final database holds {blocks} lanes, not {LANES}")
        tables = {
            "class": class_table(counts["mdet_lane"], counts["mdet"]),
            "lane units": unit_table("mdet_lane", counts["mdet_lane"], modules["mdet_lane"]),
            "top units": unit_table("mdet", counts["mdet"], modules["mdet"]),
            "lane stages": stage_table(counts["mdet_lane"]),
            "top stages": stage_table(counts["mdet"]),
        }
    except Failure as failure:
        print(f"FAIL cell_classes: {failure}")
        return 1

    lane, top = args.lane_run, args.top_run
    lane_cells = cell_total(counts["mdet_lane"]["Final"])[0]
    top_cells = cell_total(counts["mdet"]["Final"])[0]
    target = "-" if args.output == "-" else os.path.relpath(args.output)
    command = f"tests/cell_classes.py --build BUILD --lane-run {lane} --top-run {top} --output {target}"
    text = f"""\
.. ============================================================================
.. size_classes.rst
.. Generated cell classes of a lane run and a top run
.. ============================================================================

.. Generated by {command},
.. with BUILD the build folder of runs {lane} and {top}. Do not edit.

=========================================
Cell classes of runs {lane} and {top}
=========================================

1. Convention
=============

A cell is a standard cell other than a tap cell or a filler, as in the
sign-off figures synth_cells and placed_cells.
The SRAM macros, tap cells and fillers are listed apart and are not cells.
Each class is found from the instance name that the flow's step gives a
cell (hold, clkbuf, input, place and the like) and from its master.
Synthesis maps every register to a DFFHQN flop, which the scan stage swaps
for its SDFH twin, so both count as flops on scan chains.
Clock gates and the reset synchronizers' flops are the other sequential
cells.
A cell outside every unit counts with the one unit that its output reaches
through other such cells, and with the level where it reaches a port, a
lane or several units.
The die holds the top and {LANES} copies of the lane, so the die column is
{LANES} times the lane's plus the top's.

2. Classes
==========

The cells of each class in the synthesized netlist and the final database
of each level are listed below, with the final cell area.
The die holds {number(LANES * lane_cells + top_cells)} cells
({LANES} x {number(lane_cells)} + {number(top_cells)}).

{tables["class"]}

3. Lane units
=============

The lane's cells of run {lane} are listed below by unit, with the hold
buffers, tree cells and other buffers among the final cells.

{tables["lane units"]}

4. Top units
============

The top's cells of run {top} are listed below by unit in the same way.

{tables["top units"]}

5. Lane by stage
================

The lane's cells of run {lane} after each stage of the flow are listed
below.
The placed database is the one after global placement and repair, and the
final database holds the cells of the routed ECO as well.

{tables["lane stages"]}

6. Top by stage
===============

The top's cells of run {top} after each stage of the flow are listed below.

{tables["top stages"]}
"""
    summary = (f"lane {number(lane_cells)} cells, top {number(top_cells)}, "
               f"die {number(LANES * lane_cells + top_cells)}")
    if args.output == "-":
        sys.stdout.write(text)
        print(f"cell_classes: {summary}", file=sys.stderr)
    else:
        with open(args.output, "w") as target:
            target.write(text)
        print(f"cell_classes: {args.output} written, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
