"""Workload power by class from a sign-off run folder.

usage: power_classes.py NAME=FOLDER [NAME=...]

Sign-off's report gives the run's power as sequential, clock, combinational
and macro power. Its per-instance table (power/instances.tsv) splits the
combinational part into hold cells and other logic, and must agree with the
report's sequential, clock and combinational figures within 1%. Each instance
of the table counts in one class, by its cell or, inside a hierarchy, by the
last part of its name:
  macros      the SRAMs (fakeram*) and the partitions' own rows in a top
  flops       scan flops, plain flops and lockup latches
  clock tree  clock gates and the clock buffers that the flow names (the
              tree builder's clkbuf*/clkload*, the trunk and taps clock_*,
              the launch delay lines *_clk_delay*, the SRAMs' branches
              hold_buffer_clock* and the logs' *_log_clock*)
  hold        the hold cells, which the hold repair names hold<N>
  logic       everything else: gates, repeaters, port and repair buffers
A line that does not parse, or a table without rows, stops the script.
"""
import csv
import json
import re
import sys

CLASSES = ["flops", "clock tree", "hold", "logic", "macros"]
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DHL|DLL|ASYNC_DFF)")
CLOCK_CELL = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_|hold_buffer_clock)|_log_clock|_clk_delay")
HOLD_NAME = re.compile(r"^hold[0-9]+$")


def fail(text):
    sys.exit(f"power classes: {text}")


def kind(instance, cell):
    leaf = instance.rsplit("/", 1)[-1]
    if cell.startswith("fakeram") or cell.startswith("mdp_subch"):
        return "macros"
    if FLOP.match(cell):
        return "flops"
    if CLOCK_CELL.match(cell) or CLOCK_NAME.search(leaf):
        return "clock tree"
    if HOLD_NAME.match(leaf):
        return "hold"
    return "logic"


def read(path):
    totals = dict.fromkeys(CLASSES, 0.0)
    counts = dict.fromkeys(CLASSES, 0)
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                fail(f"{path} line {number} has {len(row)} fields")
            try:
                total = float(row[5])
            except ValueError:
                fail(f"{path} line {number}: total {row[5]!r} is no number")
            name = kind(row[0], row[1])
            totals[name] += total * 1e3
            if total > 0:
                counts[name] += 1
    if sum(counts.values()) == 0:
        fail(f"{path} has no instance that draws power")
    return totals, counts


def figures(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            found = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder}/report.json: {error}")
    names = ["power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if not isinstance(found.get(name), (int, float))]
    if missing:
        fail(f"{folder}/report.json has no figure {', '.join(missing)}")
    return {name: float(found[name]) for name in names}


def classes(folder):
    report = figures(folder)
    table, _ = read(f"{folder}/power/instances.tsv")
    pairs = [("flops", table["flops"], report["sequential_power_mw"]),
             ("clock tree", table["clock tree"], report["clock_power_mw"]),
             ("hold and logic", table["hold"] + table["logic"], report["combinational_power_mw"])]
    for name, own, theirs in pairs:
        if abs(own - theirs) > 0.01 * max(theirs, 0.1):
            fail(f"{folder}: the table's {name} is {own:.3f} mW where the report gives {theirs:.3f} mW")
    return {"flops": report["sequential_power_mw"], "clock tree": report["clock_power_mw"],
            "hold": table["hold"], "logic": report["combinational_power_mw"] - table["hold"],
            "macros": report["macro_power_mw"], "total": report["power_mw"]}


def main(argv):
    if len(argv) < 2:
        fail(__doc__.strip().splitlines()[2])
    tables = []
    for argument in argv[1:]:
        name, _, folder = argument.partition("=")
        if not folder:
            fail(f"{argument} is not NAME=FOLDER")
        tables.append((name, classes(folder)))
    print("power classes (mW): " + "  ".join(f"{name:>12}" for name, _ in tables))
    for cls in CLASSES + ["total"]:
        print(f"power classes {cls:>10}: " + "  ".join(f"{values[cls]:12.3f}" for _, values in tables))


if __name__ == "__main__":
    main(sys.argv)
