"""C0 input budgets from the readings of scripts/input_budget.tcl.

Reads, for one corner, the top's log and pin slacks and the partition's logs
and port slacks, all taken on A0 layouts whose partition minimum input delays
are 0. For each partition input pin the safe minimum input delay is the top's
hold slack at the pin, less the delay of the top's hold cells in front of it,
less the partition's own hold slack from the port: the delay by which the pin
may arrive earlier in the partition's own check than it arrives in the top.
Each interface's budget is the least of its pins. The script also splits the
binding pin's figure into the items of the Timing budgets section and prints
what those items leave out (common clock path credit and slews).

usage: input_budget.py CORNER TOP_LOG TOP_SLACKS BLOCK_LOG DRIVERLESS_LOG BLOCK_SLACKS
"""
import fnmatch
import re
import sys

GROUPS = [("ctl_*", ["ctl_*"]), ("dfi_*", ["dfi_*"]), ("rp_*", ["rp_*"]),
          ("cfg_*", ["cfg_*"]), ("rst_n, scan_in*", ["rst_n", "scan_in*"]),
          ("scan_en", ["scan_en"])]


def fail(text):
    sys.exit(f"input budget: {text}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def number(pattern, text, path):
    found = re.search(pattern, text)
    if not found:
        fail(f"{path} has no line matching {pattern!r}")
    return [float(value) for value in found.groups()]


def slacks(path, fields):
    table = {}
    for number_, line in enumerate(read(path).splitlines(), 1):
        parts = line.split()
        if len(parts) != fields:
            fail(f"{path} line {number_} is not {fields} fields: {line!r}")
        table[parts[0]] = parts[1:]
    if not table:
        fail(f"{path} lists no pin")
    return table


def main(argv):
    if len(argv) != 7:
        fail(__doc__.strip().splitlines()[-1])
    corner, top_log, top_slacks, block_log, driverless_log, block_slacks = argv[1:]
    top_text = read(top_log)
    (top_mean,) = number(rf"input budget {corner}: top registers mean (-?[0-9.]+) ps", top_text, top_log)
    pins_of = {}
    for name, mean, early, late in re.findall(
            rf"input budget {corner}: (\S+) clock pin (-?[0-9.]+) ps, early (-?[0-9.]+) late (-?[0-9.]+)", top_text):
        pins_of[name] = (float(mean), float(early), float(late))
    if not pins_of:
        fail(f"{top_log} gives no partition clock pin")
    block_text = read(block_log)
    (reference_early,) = number(rf"input budget {corner}: partition registers mean -?[0-9.]+ ps, reference early (-?[0-9.]+) ps",
                                block_text, block_log)
    own_early, insertion, credit = number(
        rf"input budget {corner}: reference early (-?[0-9.]+) ps without driving cells, view insertion (-?[0-9.]+) ps .*credit (-?[0-9.]+) ps",
        read(driverless_log), driverless_log)
    own = slacks(block_slacks, 2)
    top = slacks(top_slacks, 4)

    print(f"input budget {corner}: top registers mean {top_mean:.1f} ps; partition reference early {reference_early:.1f} ps, "
          f"{own_early:.1f} ps without the clock port's driving cell; view insertion {insertion:.1f} ps; credit {credit:.1f} ps")
    rows = {label: [] for label, _ in GROUPS}
    unread = 0
    for pin, (top_slack, pads, arrival) in top.items():
        partition, port = pin.split("/", 1)
        label = next((label for label, patterns in GROUPS if any(fnmatch.fnmatchcase(port, p) for p in patterns)), None)
        if label is None:
            fail(f"pin {pin} is in no interface")
        if port not in own:
            fail(f"the partition's slacks have no port {port}")
        if top_slack == "none" or own[port][0] == "none":
            unread += 1
            continue
        safe = float(top_slack) - float(pads) - float(own[port][0])
        rows[label].append((safe, pin, float(arrival)))
    for label, _ in GROUPS:
        if not rows[label]:
            fail(f"no pin of {label} has a hold path at both levels")
        rows[label].sort()
        safe, pin, arrival = rows[label][0]
        mean, early, late = pins_of[pin.split("/", 1)[0]]
        offset = mean + insertion - top_mean
        ocv = late - mean
        items = arrival - offset - ocv + credit
        print(f"input budget {corner}: {label}: {len(rows[label])} pins, least safe minimum {safe:.1f} ps at {pin}; "
              f"items t {arrival:.1f} - offset {offset:.1f} - trunk OCV {ocv:.1f} + credit {credit:.1f} = {items:.1f} ps, "
              f"common path and slews {safe - items:+.1f} ps")
    print(f"input budget {corner}: {unread} pins without a hold path at one of the levels")


if __name__ == "__main__":
    main(sys.argv)
