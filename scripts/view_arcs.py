#!/usr/bin/env python3
"""Fails when a block's Liberty view has an arc from an input to an output."""
import re
import sys

# Arcs that start at the clock or check against it. A timing group without
# timing_type is combinational in Liberty, so it fails too.
REGISTER_ARCS = {
    "setup_rising", "hold_rising", "setup_falling", "hold_falling",
    "recovery_rising", "removal_rising", "rising_edge", "falling_edge",
    "min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path",
}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:]|[^\s{}();:"]+')


def groups(text):
    """Yields (path, attributes) for every group, path being [(kind, name), ...]."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = [[("file", ""), {}]]
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            kind_name, attributes = stack.pop()
            yield [entry[0] for entry in stack[1:]] + [kind_name], attributes
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            name = " ".join(t.strip('"') for t in tokens[index + 2:close])
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append([(token, name), {}])
                index = close + 2
            else:
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1][1][token] = " ".join(t.strip('"') for t in tokens[index + 2:end])
            index = end + 1
            continue
        raise ValueError(f"cannot read the token {token!r} at token {index}")
    if len(stack) != 1:
        raise ValueError("the file ends inside a group")


def check(path):
    with open(path) as handle:
        text = handle.read()
    counts = {}
    faults = []
    for group_path, attributes in groups(text):
        if group_path[-1][0] != "timing":
            continue
        pin = next((name for kind, name in reversed(group_path) if kind in ("pin", "bus")), "?")
        kind = attributes.get("timing_type", "combinational")
        counts[kind] = counts.get(kind, 0) + 1
        if kind not in REGISTER_ARCS:
            faults.append(f"{attributes.get('related_pin', '?')} -> {pin} ({kind})")
    return counts, faults


def main(paths):
    if not paths:
        print("view-arcs FAIL: no view given")
        return 1
    failed = False
    for path in paths:
        try:
            counts, faults = check(path)
        except (OSError, ValueError) as error:
            print(f"view-arcs FAIL: {path}: {error}")
            failed = True
            continue
        if not counts:
            print(f"view-arcs FAIL: {path}: no timing arc found")
            failed = True
            continue
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
        print(f"view-arcs {path}: {summary}")
        for fault in sorted(set(faults)):
            print(f"view-arcs FAIL: {path}: {fault}")
        failed = failed or bool(faults)
    print("view-arcs FAIL" if failed else "view-arcs PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
