"""Clock transitions of sign-off configurations against the constraints' limit.

For each configuration (signoff/NAME.toml), each of its modes and each corner,
one timing session (scripts/clock_slew.tcl) reads the layout's DEF with
sign-off's extraction of that corner (build/signoff/NAME/parasitics) and the
mode's constraints, and lists every clock pin over the limit that the
constraints set on clock paths. An item is named CONFIG:electrical:slew/MODE/
CORNER. A session that fails, a missing file or a line that can't be read
fails the check.

    python3 scripts/clock_slew.py --session "COMMAND" [--jobs N] [--out DIR]
        [--signoff DIR] [--def CONFIG=FILE] signoff/NAME.toml ...
"""
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import tomllib

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def expand(path, variables):
    for name, value in variables.items():
        path = path.replace("$" + name, value)
    return path


def config_items(path, signoff_root, def_override):
    """The sessions of one configuration: (item name, environment)."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    name = config.get("name", os.path.splitext(os.path.basename(path))[0])
    variables = {key: str(value) for key, value in config.get("vars", {}).items()}
    def_file = def_override.get(name, expand(config["files"]["def"], variables))
    lefs, libs = [], {corner: [] for corner in CORNERS}
    for macro in config.get("macro", []):
        if "lef" in macro:
            lefs.append(expand(macro["lef"], variables))
        if "lib" in macro:
            for corner, kit_corner in CORNERS.items():
                libs[corner].append(expand(macro["lib"][kit_corner], variables))
    modes = config.get("mode", [])
    if not modes:
        raise SystemExit(f"clock slew FAIL: {path} has no mode")
    items = []
    for mode in modes:
        for corner in CORNERS:
            env = {
                "CORNER": corner,
                "DEF": def_file,
                "SPEF": os.path.join(signoff_root, name, "parasitics", corner + ".spef"),
                "SDCS": ",".join(expand(sdc, variables) for sdc in mode["sdc"]),
                "BLOCK_LEFS": ",".join(lefs),
                "BLOCK_LIBS": ",".join(libs[corner]),
            }
            items.append((f"{name}:electrical:slew/{mode['name']}/{corner}", env))
    return items


def run(item, env, session, out):
    log = os.path.join(out, item.replace(":", "_").replace("/", "_") + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(session) + ["scripts/clock_slew.tcl"],
                                env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    return item, status, text, log


def judge(item, status, text, log):
    """One line for the item, and whether it passed."""
    over = []
    done = None
    for line in text.splitlines():
        if line.startswith("clock slew over: "):
            fields = line.split()
            if len(fields) != 6:
                return f"clock slew FAIL: {item}: unread line '{line}' ({log})", False
            over.append((float(fields[4]), fields[3], float(fields[5])))
        elif line.startswith("clock slew done: "):
            done = re.match(r"clock slew done: (\d+) clock pins, (\d+) over, highest ([0-9.]+) ps at (\S+)$", line)
            if not done:
                return f"clock slew FAIL: {item}: unread line '{line}' ({log})", False
        elif line.startswith("clock slew error: "):
            return f"clock slew FAIL: {item}: {line[len('clock slew error: '):]} ({log})", False
    if status != 0 or done is None:
        return f"clock slew FAIL: {item}: the session ended with status {status} before its count ({log})", False
    if int(done.group(2)) != len(over):
        return f"clock slew FAIL: {item}: {done.group(2)} pins counted, {len(over)} listed ({log})", False
    if over:
        over.sort(reverse=True)
        worst = ", ".join(f"{pin} {slew / 1000:.5f} ns (at most {limit / 1000:g})" for slew, pin, limit in over[:2])
        return f"clock slew FAIL: {item}: {len(over)} pins over; worst {worst}", False
    return (f"clock slew pass: {item}: {done.group(1)} clock pins, highest {done.group(3)} ps "
            f"at {done.group(4)}"), True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="command that runs a timing script")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/clock_slew")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="CONFIG=FILE in place of the config's DEF")
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()
    def_override = dict(entry.split("=", 1) for entry in args.defs)
    os.makedirs(args.out, exist_ok=True)
    items = []
    for path in args.configs:
        items.extend(config_items(path, args.signoff, def_override))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda entry: run(*entry, args.session, args.out), items))
    failed = 0
    for result in results:
        line, passed = judge(*result)
        print(line)
        failed += not passed
    print(f"clock slew: {len(results) - failed} of {len(results)} items passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
