#!/usr/bin/env python3
import bisect
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# Arcs of the corner order, and the tables compared in them
ORDER_ARCS = {"rising_edge", "falling_edge", "setup_rising", "setup_falling",
              "min_clock_tree_path", "max_clock_tree_path"}
ORDER_TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}

# Point at which each table is compared, in ps and fF
REFERENCE = {
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "input_net_transition": 20.0,
    "total_output_net_capacitance": 4.0,
}

# The sign-off installation's SDC script, and the pins that its answers name
SIGNOFF_SDC = re.compile(r"\b(?:at_mean_arrival|mean_clock_arrival)\b|/opt/signoff")
REFERENCE_PIN = re.compile(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|([^\]\s]+))\]")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:",]+')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.calls = {}
        self.children = []


# LIBERTY
def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", "")
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == "(":
            close = tokens.index(")", index)
            words = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < count and tokens[close + 1] == "{":
                group = Group(token, " ".join(words))
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].calls[token] = words
                index = close + 1
            continue
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(t.strip('"') for t in tokens[index + 2:end])
            index = end + 1
            continue
        raise ValueError(f"cannot read the token {token!r}")
    if len(stack) != 1:
        raise ValueError("the file ends inside a group")
    cells = [group for group in root.children if group.kind == "library"]
    if len(cells) != 1:
        raise ValueError("no single library group")
    return cells[0]


def liberty_cell(library, level):
    cells = [group for group in library.children if group.kind == "cell" and group.name == level]
    if len(cells) != 1:
        raise ValueError(f"no cell {level}")
    return cells[0]


def liberty_ports(library, level):
    """{name: (direction, msb, lsb)}, msb and lsb None for a single pin."""
    types = {}
    for group in library.children:
        if group.kind == "type":
            types[group.name] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
    ports = {}
    for group in liberty_cell(library, level).children:
        direction = group.attributes.get("direction")
        if group.kind == "pin":
            ports[group.name] = (direction, None, None)
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ValueError(f"bus {group.name} has no type {bus_type}")
            msb, lsb = types[bus_type]
            bits = {child.name for child in group.children if child.kind == "pin"}
            expected = {f"{group.name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)}
            if bits != expected:
                raise ValueError(f"bus {group.name} has pins {len(bits)} where its type gives {len(expected)}")
            ports[group.name] = (direction, msb, lsb)
    return ports


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def table_value(table, templates):
    """The table at the reference point, interpolated linearly and clamped to its edges."""
    template = templates.get(table.name, {})
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = table.calls.get(f"index_{number}") or templates[table.name][f"index_{number}"]
        axes.append((numbers(index), REFERENCE[variable]))
    values = numbers(table.calls["values"])
    if not axes:
        return values[0]

    def weights(points, at):
        if len(points) == 1:
            return [(0, 1.0)]
        at = min(max(at, points[0]), points[-1])
        upper = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
        share = (at - points[upper - 1]) / (points[upper] - points[upper - 1])
        return [(upper - 1, 1.0 - share), (upper, share)]

    if len(axes) == 1:
        return sum(weight * values[i] for i, weight in weights(*axes[0]))
    width = len(axes[1][0])
    if len(values) != width * len(axes[0][0]):
        raise ValueError(f"a table of {table.name} has {len(values)} values")
    return sum(wi * wj * values[i * width + j] for i, wi in weights(*axes[0]) for j, wj in weights(*axes[1]))


def liberty_arcs(library, level):
    """{(pin, related pin, timing type, early or late, table): value at the reference point}"""
    templates = {}
    for group in library.children:
        if group.kind == "lu_table_template":
            templates[group.name] = dict(group.attributes)
            templates[group.name].update({key: value for key, value in group.calls.items()})
    arcs = {}

    def visit(group):
        for child in group.children:
            if child.kind in ("pin", "bus"):
                visit(child)
            elif child.kind == "timing":
                kind = child.attributes.get("timing_type", "combinational")
                if kind not in ORDER_ARCS:
                    continue
                side = "early" if "sdf_cond" in child.attributes else "late"
                for table in child.children:
                    if table.kind in ORDER_TABLES:
                        key = (group.name, child.attributes.get("related_pin", "-"), kind, side, table.kind)
                        arcs[key] = table_value(table, templates)

    visit(liberty_cell(library, level))

    # A setup arc is the data path less the clock insertion, so it can be
    # smaller at the slow corner than at the fast one. The early insertion of
    # its clock is added back before the corners are compared.
    for key in list(arcs):
        pin, related, kind, side, table = key
        if kind.startswith("setup"):
            edge = "cell_rise" if kind == "setup_rising" else "cell_fall"
            early = (related, "-", "min_clock_tree_path", "late", edge)
            if early not in arcs:
                raise ValueError(f"clock pin {related} has no min_clock_tree_path {edge}")
            arcs[key] += arcs[early]
    return arcs


# LEF, DEF, GDS AND NETLIST
def lef_view(path, level):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no macro {level}")
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[name] = direction.group(1).lower() if direction else None
    return (float(size.group(1)), float(size.group(2))), pins


def def_die(path):
    units = die = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                die = [int(value) for value in found.groups()]
                break
    if units is None or die is None:
        raise ValueError("no UNITS or rectangular DIEAREA")
    return [value / units for value in die]


def gds_extent(path, level):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells() if cell.name == level]
    if len(tops) != 1:
        raise ValueError(f"top cells {[cell.name for cell in layout.top_cells()]}, none alone named {level}")
    box = tops[0].dbbox()
    return [box.left, box.bottom, box.right, box.top]


def netlist_ports(path, level):
    """Ports of the level's module, with directions and ranges, as in liberty_ports."""
    header = []
    state = "before"
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if state == "before":
                if re.match(rf"module\s+{re.escape(level)}\b", stripped):
                    state = "list"
            elif state == "list":
                if ");" in stripped:
                    state = "declarations"
            elif stripped and not re.match(r"(input|output|inout)\b", stripped):
                break
            else:
                header.append(line)
    if state == "before":
        raise ValueError(f"no module {level}")
    text = re.sub(r"//.*", "", "".join(header))
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", text):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not ports:
        raise ValueError(f"module {level} declares no port")
    return ports


def constant_outputs(path, level, ports):
    """{output bit: value} for the outputs that the netlist ties to a constant, through buffers"""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(level)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {level}")
    body = text[start.end():text.index("endmodule", start.end())]
    drivers = {}
    for cell, pins in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", body, re.M | re.S):
        joined = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        if cell.startswith("TIELO") and "L" in joined:
            drivers[joined["L"]] = ("0", None)
        elif cell.startswith("TIEHI") and "H" in joined:
            drivers[joined["H"]] = ("1", None)
        elif cell.startswith("BUF") and "Y" in joined and "A" in joined:
            drivers[joined["Y"]] = ("buffer", joined["A"])
    constants = {}
    for name, direction in bits(ports).items():
        net = name
        for _ in range(64):
            kind, source = drivers.get(net, (None, None))
            if kind != "buffer":
                break
            net = source
        if direction == "output" and kind in ("0", "1"):
            constants[name] = kind
    return constants


def netlist_instances(path, level):
    """{instance: names of its pins} of the level's module"""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(level)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {level}")
    body = text[start.end():text.index("endmodule", start.end())]
    return {name.lstrip("\\"): set(re.findall(r"\.(\w+)\s*\(", pins))
            for name, pins in re.findall(r"^\s*\w+\s+(\\?\S+)\s*\((.*?)\);", body, re.M | re.S)}


def bits(ports):
    """{bit name: direction} of ports as liberty_ports gives them"""
    found = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            found[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                found[f"{name}[{bit}]"] = direction
    return found


# CHECKS
def differences(label, reference, other):
    faults = []
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    if missing:
        faults.append(f"ports: {label} lacks {len(missing)} ports, {', '.join(missing[:5])}")
    if extra:
        faults.append(f"ports: {label} has {len(extra)} extra ports, {', '.join(extra[:5])}")
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if turned:
        faults.append(f"ports: {label} gives another direction or range to {len(turned)} ports, "
                      + ", ".join(f"{name} {other[name]}" for name in turned[:5]))
    return faults


def consistency(folder, level, libraries):
    faults = []
    (width, height), lef_pins = lef_view(folder / f"{level}.lef", level)
    die = def_die(folder / f"{level}.def")
    extent = gds_extent(folder / f"{level}.gds", level)
    print(f"  outline: LEF {width:.3f} x {height:.3f}, DEF die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}, "
          f"GDS {extent[2] - extent[0]:.3f} x {extent[3] - extent[1]:.3f} um")
    outline = [0.0, 0.0, width, height]
    for label, box in (("DEF die area", die), ("GDS top cell", extent)):
        if any(abs(a - b) > 0.0005 for a, b in zip(box, outline)):
            faults.append(f"outline: {label} {box} is not the LEF SIZE {width} by {height} at the origin")

    netlist = netlist_ports(folder / f"{level}.v", level)
    reference = bits(netlist)
    faults += differences("LEF", reference, lef_pins)
    for corner in CORNERS:
        faults += differences(f"{corner} Liberty", netlist, liberty_ports(libraries[corner], level))
    print(f"  ports: {len(netlist)} in the netlist, {len(reference)} bits, {len(lef_pins)} LEF pins")
    return faults, netlist


def standalone(folder, level, instances):
    """The SDC of each mode reads without the sign-off installation, and its
    reference pins are pins of the netlist."""
    faults = []
    counts = []
    for mode in MODES:
        name = f"{level}_{mode}.sdc"
        needs = []
        references = 0
        for number, line in enumerate((folder / name).read_text().splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            if re.match(r"\s*source\b", line):
                needs.append(f"line {number} sources {line.split()[-1]}")
            elif SIGNOFF_SDC.search(line):
                needs.append(f"line {number} calls {SIGNOFF_SDC.search(line).group(0)}")
            for braced, bare in REFERENCE_PIN.findall(line):
                pin = (braced or bare).replace("\\[", "[").replace("\\]", "]")
                instance, _, terminal = pin.rpartition("/")
                references += 1
                if terminal not in instances.get(instance, ()):
                    faults.append(f"sdc: {name} line {number} counts from {pin}, which is no pin of the netlist")
        if needs:
            faults.append(f"sdc: {name} needs the sign-off installation: {', '.join(needs[:4])}")
        counts.append(f"{name} {references}")
    print(f"  reference pins: {', '.join(counts)}")
    return faults


def corner_order(libraries, level):
    arcs = {corner: liberty_arcs(libraries[corner], level) for corner in CORNERS}
    faults = []
    for corner in CORNERS[1:]:
        for key in sorted(set(arcs["slow"]) ^ set(arcs[corner])):
            faults.append(f"corner order: arc {' '.join(key)} is not in both the slow and the {corner} view")
    compared = 0
    for key in sorted(set(arcs["slow"]) & set(arcs["typical"]) & set(arcs["fast"])):
        slow, typical, fast = (arcs[corner][key] for corner in CORNERS)
        compared += 1
        if not slow > typical > fast:
            pin, related, kind, side, table = key
            faults.append(f"corner order: arc {related} -> {pin} {kind} {side} {table}: "
                          f"slow {slow:.2f}, typical {typical:.2f}, fast {fast:.2f} ps")
    print(f"  corner order: {compared} tables compared")
    return faults


def chip_netlist(ports, level, path):
    lines = [f"module chip_{level} ("]
    lines.append("    " + ",\n    ".join(sorted(ports)))
    lines.append(");")
    for name, (direction, msb, lsb) in sorted(ports.items()):
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {level} u_{level} (")
    lines.append("    " + ",\n    ".join(f".{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main(arguments):
    if len(arguments) != 4:
        print("usage: handoff_read.py HANDOFF REVISION LEVEL OUT")
        return 2
    handoff, revision, level, out = arguments
    folder = Path(handoff) / revision / level
    print(f"handoff-read {revision}/{level}")
    netlist = Path(out) / f"chip_{level}.v"
    netlist.unlink(missing_ok=True)
    (Path(out) / "constant_outputs.txt").unlink(missing_ok=True)
    faults = []
    try:
        names = [f"{level}.{kind}" for kind in ("gds", "def", "lef", "v")]
        names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
        names += [f"{level}_{mode}.sdc" for mode in MODES]
        for name in names:
            if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
                raise ValueError(f"{folder / name} is missing or empty")
        libraries = {corner: read_liberty(folder / f"{level}_{corner}.lib") for corner in CORNERS}
        Path(out).mkdir(parents=True, exist_ok=True)
        chip_netlist(liberty_ports(libraries["slow"], level), level, netlist)
        found, ports = consistency(folder, level, libraries)
        faults += found

        # Outputs that the netlist ties to a constant have no arc in the views.
        # The chip session accepts exactly these as unconstrained endpoints.
        constants = constant_outputs(folder / f"{level}.v", level, ports)
        (Path(out) / "constant_outputs.txt").write_text(
            "".join(f"{name} {value}\n" for name, value in sorted(constants.items())))
        print(f"  constant outputs: {len(constants)}"
              + (f", {', '.join(sorted(constants))}" if constants else ""))
        faults += corner_order(libraries, level)
        faults += standalone(folder, level, netlist_instances(folder / f"{level}.v", level))
    except Exception as error:
        faults.append(f"cannot read the views: {type(error).__name__}: {error}")
    for fault in faults[:40]:
        print(f"handoff-read FAIL: {revision}/{level}: {fault}")
    if len(faults) > 40:
        print(f"handoff-read FAIL: {revision}/{level}: {len(faults) - 40} more faults")
    print(f"handoff-read {revision}/{level}: views {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
