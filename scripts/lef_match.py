#!/usr/bin/env python3
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN_DIFFERENCES = 10

TOKEN = re.compile(r'"[^"\n]*"|#[^\n]*|\S+')

# Statements known in each block, compared or passed over
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                    "PROPERTY", "FIXEDMASK", "POWER"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
SHAPE_STATEMENTS = {"RECT", "POLYGON", "PATH", "VIA"}


class Tokens:
    def __init__(self, text):
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for token in TOKEN.findall(line):
                if not token.startswith("#"):
                    self.items.append((token, line_number))
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            raise ValueError("the file ends inside a block")
        self.index += 1
        return self.items[self.index - 1][0]

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token != ";" and token.endswith(";"):
                words.append(token[:-1])
                token = ";"
            if token == ";":
                if not words:
                    raise ValueError(f"line {self.line()}: empty statement")
                return words
            words.append(token)

    def close(self, name):
        line = self.line()
        if (self.take(), self.take()) != ("END", name):
            raise ValueError(f"line {line}: expected END {name}")


# Numbers are normalized, so that 4.536 and 4.5360 read alike and sort alike.
def number(word, line):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise ValueError(f"line {line}: {word!r} is not a number") from None


def shapes(tokens, block):
    """Reads LAYER and shape statements up to a bare END, as sorted (layer, kind, values) tuples."""
    found = []
    layer = width = None
    while tokens.peek() != "END":
        line = tokens.line()
        words = tokens.statement()
        if words[0] == "LAYER":
            layer = " ".join(words[1:])
            width = None
        elif words[0] == "WIDTH":
            width = number(words[1], line)
        elif words[0] == "CLASS":
            found.append(("", "CLASS", tuple(words[1:])))
        elif words[0] in SHAPE_STATEMENTS:
            body = words[1:]
            mask = ()
            if body[:1] == ["MASK"]:
                mask, body = ("MASK", body[1]), body[2:]
            if words[0] == "VIA":
                values = tuple(number(word, line) for word in body[:2]) + tuple(body[2:])
                found.append(("", "VIA", mask + values))
                continue
            if layer is None:
                raise ValueError(f"line {line}: {words[0]} before any LAYER")
            values = tuple(number(word, line) for word in body)
            if words[0] == "RECT" and len(values) != 4:
                raise ValueError(f"line {line}: RECT needs four numbers")
            if words[0] == "PATH":
                values = ("WIDTH", width) + values
            found.append((layer, words[0], mask + values))
        else:
            raise ValueError(f"line {line}: cannot read {words[0]} in {block}")
    tokens.take()
    return tuple(sorted(found, key=str))


def read_pin(tokens, name):
    pin = {"ports": []}
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.close(name)
            return pin
        line = tokens.line()
        if keyword == "PORT":
            tokens.take()
            pin["ports"].append(shapes(tokens, f"a PORT of pin {name}"))
            continue
        words = tokens.statement()
        if words[0] in PIN_STATEMENTS or words[0].startswith("ANTENNA"):
            if words[0] in ("DIRECTION", "USE"):
                pin[words[0]] = " ".join(words[1:])
            continue
        raise ValueError(f"line {line}: cannot read {words[0]} in pin {name}")


def read_macro(tokens, name):
    macro = {"pins": {}, "obstructions": 0}
    while True:
        keyword = tokens.peek()
        line = tokens.line()
        if keyword == "END":
            tokens.close(name)
            return macro
        if keyword == "PIN":
            tokens.take()
            pin = tokens.take()
            if pin in macro["pins"]:
                raise ValueError(f"line {line}: pin {pin} is given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
            continue
        if keyword in ("OBS", "DENSITY"):
            tokens.take()
            found = shapes(tokens, keyword)
            if keyword == "OBS":
                macro["obstructions"] += len(found)
            continue
        words = tokens.statement()
        if words[0] not in MACRO_STATEMENTS:
            raise ValueError(f"line {line}: cannot read {words[0]} in macro {name}")
        if words[0] in ("ORIGIN", "SIZE"):
            values = [number(word, line) for word in words[1:] if word != "BY"]
            if len(values) != 2:
                raise ValueError(f"line {line}: {words[0]} needs two numbers")
        macro.setdefault(words[0], []).append(" ".join(words[1:]))


def read_lef(path, level):
    with open(path) as handle:
        tokens = Tokens(handle.read())
    macros = {}
    while tokens.peek() is not None:
        line = tokens.line()
        keyword = tokens.take()
        if keyword == "END" and tokens.peek() == "LIBRARY":
            break
        if keyword == "MACRO":
            name = tokens.take()
            macros[name] = read_macro(tokens, name)
        elif keyword == "UNITS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.close("UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.close("PROPERTYDEFINITIONS")
        elif keyword in LIBRARY_STATEMENTS:
            tokens.index -= 1
            tokens.statement()
        else:
            raise ValueError(f"line {line}: cannot read {keyword} at library level")
    if level not in macros:
        raise ValueError(f"no MACRO {level}")
    if "SIZE" not in macros[level]:
        raise ValueError(f"MACRO {level} has no SIZE")
    return macros[level]


# OUTLINE
def canonical(text):
    values = []
    for word in text.split():
        try:
            values.append(Decimal(word).normalize())
        except InvalidOperation:
            values.append(word)
    return tuple(values)


def outline(macro):
    """Outline statements with numbers as numbers, ORIGIN 0 0 when absent and SYMMETRY in any order."""
    values = {keyword: sorted((canonical(text) for text in macro.get(keyword, [])), key=str)
              for keyword in ("CLASS", "SIZE", "SITE", "FOREIGN")}
    values["ORIGIN"] = [canonical(text) for text in macro.get("ORIGIN", ["0 0"])]
    values["SYMMETRY"] = [sorted(text.split()) for text in macro.get("SYMMETRY", [])]
    return values


def shape_text(shape):
    layer, kind, values = shape
    words = [layer, kind] if layer else [kind]
    return " ".join(words + [f"{value.normalize():f}" if isinstance(value, Decimal) else value for value in values])


def moved(name, first, second):
    only_first = sorted(set(sum(first, ())) - set(sum(second, ())), key=str)
    only_second = sorted(set(sum(second, ())) - set(sum(first, ())), key=str)
    if not only_first and not only_second:
        counts = [f"{sum(len(port) for port in ports)} shapes in {len(ports)} port{'s' * (len(ports) != 1)}"
                  for ports in (first, second)]
        return f"pin ports differ: {name} ({counts[0]} in A0, {counts[1]} in C0)"
    parts = []
    for label, shapes_only in (("A0", only_first), ("C0", only_second)):
        if shapes_only:
            extra = f" and {len(shapes_only) - 1} more" if len(shapes_only) > 1 else ""
            parts.append(f"{label} {shape_text(shapes_only[0])}{extra}")
    return f"pin moved: {name} ({', '.join(parts)})"


def compare(first, second):
    differences = []
    first_outline = outline(first)
    second_outline = outline(second)
    for keyword in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN"):
        if first_outline[keyword] != second_outline[keyword]:
            text = [" / ".join(str(value) for value in macro.get(keyword, [])) or "absent" for macro in (first, second)]
            differences.append(f"{keyword.lower()} differs: {text[0]} in A0, {text[1]} in C0")

    first_pins = first["pins"]
    second_pins = second["pins"]
    for name in sorted(set(first_pins) - set(second_pins)):
        differences.append(f"pin missing: {name} is not in C0")
    for name in sorted(set(second_pins) - set(first_pins)):
        differences.append(f"pin added: {name} is not in A0")
    for name in sorted(set(first_pins) & set(second_pins)):
        old = first_pins[name]
        new = second_pins[name]
        for keyword in ("DIRECTION", "USE"):
            if old.get(keyword) != new.get(keyword):
                differences.append(f"pin {keyword.lower()} differs: {name} "
                                   f"({old.get(keyword, 'absent')} in A0, {new.get(keyword, 'absent')} in C0)")
        if sorted(old["ports"], key=str) != sorted(new["ports"], key=str):
            differences.append(moved(name, old["ports"], new["ports"]))
    return differences


def main(arguments):
    if len(arguments) != 3:
        print("usage: lef_match.py LEVEL A0_LEF C0_LEF")
        return 2
    level, first_path, second_path = arguments
    macros = []
    for label, path in (("A0", first_path), ("C0", second_path)):
        try:
            macros.append(read_lef(path, level))
        except Exception as error:
            print(f"lef match FAIL: {level}, cannot read the {label} LEF {path}: {error}")
            return 1

    # Obstructions are counted only. C0 may route over the block differently.
    counts = [macro["obstructions"] for macro in macros]
    print(f"lef match {level}: obstructions not compared ({counts[0]} OBS shapes in A0, {counts[1]} in C0)")

    differences = compare(*macros)
    if differences:
        shown = differences[:SHOWN_DIFFERENCES]
        if len(differences) > SHOWN_DIFFERENCES:
            shown.append(f"{len(differences) - SHOWN_DIFFERENCES} more differences")
        print(f"lef match FAIL: {level}, {'; '.join(shown)}")
        return 1
    if not macros[0]["pins"]:
        print(f"lef match FAIL: {level}, the A0 macro has no pins")
        return 1
    print(f"lef match {level}: PASS ({len(macros[0]['pins'])} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
