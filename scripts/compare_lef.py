#!/usr/bin/env python3
# Outline and pin comparison of two LEF abstracts

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def tokenize(path):
    with open(path) as source:
        text = source.read()
    tokens = []
    for line_number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|;|[^\s;]+', line):
            token = match.group(0)
            if token.startswith("#"):
                break
            tokens.append((token, line_number))
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def number(self, token):
        try:
            return Decimal(token).normalize()
        except InvalidOperation:
            self.fail(f"'{token}' is not a number")

    def numbers(self, words, count):
        if len(words) != count:
            self.fail(f"expected {count} numbers, read {' '.join(words)!r}")
        return tuple(self.number(word) for word in words)

    def end(self, name):
        token = self.next()
        if token != name:
            self.fail(f"END {token} closes {name}")

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.next()
                return

    # Read the library level, then each macro
    def library(self):
        macros = {}
        while self.peek() is not None:
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                           "NOWIREEXTENSIONATPIN", "MANUFACTURINGGRID", "CLEARANCEMEASURE"):
                self.statement()
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_block(keyword)
            elif keyword == "SITE":
                self.skip_block(self.next())
            elif keyword == "MACRO":
                name = self.next()
                macros[name] = self.macro(name)
            elif keyword == "END":
                if self.next() != "LIBRARY":
                    self.fail("END without a block")
                break
            else:
                self.fail(f"unparsed statement {keyword} at library level")
        return macros

    def macro(self, name):
        macro = {"name": name, "class": None, "foreign": None, "origin": (Decimal(0), Decimal(0)),
                 "size": None, "pins": {}, "obstruction_layers": set()}
        while True:
            keyword = self.next()
            if keyword == "CLASS":
                macro["class"] = " ".join(self.statement())
            elif keyword == "FOREIGN":
                words = self.statement()
                if len(words) not in (1, 3, 4):
                    self.fail(f"FOREIGN {' '.join(words)} is not 'NAME [X Y [ORIENT]]'")
                place = self.numbers(words[1:3], 2) if len(words) >= 3 else (Decimal(0), Decimal(0))
                orient = words[3] if len(words) > 3 else "N"
                macro["foreign"] = (words[0], *place, orient)
            elif keyword == "ORIGIN":
                macro["origin"] = self.numbers(self.statement(), 2)
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail(f"SIZE {' '.join(words)} is not 'W BY H'")
                macro["size"] = self.numbers([words[0], words[2]], 2)
            elif keyword in ("SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"):
                self.statement()
            elif keyword == "PIN":
                pin_name = self.next()
                if pin_name in macro["pins"]:
                    self.fail(f"pin {pin_name} appears twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif keyword == "OBS":
                macro["obstruction_layers"] |= {shape[0] for shape in self.geometry()}
            elif keyword == "END":
                self.end(name)
                return macro
            else:
                self.fail(f"unparsed statement {keyword} in macro {name}")

    def pin(self, name):
        pin = {"direction": "INPUT", "use": "SIGNAL", "ports": []}
        while True:
            keyword = self.next()
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif keyword == "USE":
                pin["use"] = " ".join(self.statement())
            elif keyword == "PORT":
                pin["ports"].append(tuple(sorted(self.geometry())))
            elif keyword == "END":
                self.end(name)
                pin["ports"].sort()
                return pin
            elif keyword in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                             "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or keyword.startswith("ANTENNA"):
                self.statement()
            else:
                self.fail(f"unparsed statement {keyword} in pin {name}")

    # Read one PORT or OBS block as (layer, kind, coordinates) shapes
    def geometry(self):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            if keyword == "LAYER":
                layer = words[0]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    self.fail(f"{keyword} before any LAYER")
                values = [self.number(word) for word in words]
                if keyword == "RECT":
                    values = self.numbers(words, 4)
                    values = (min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3]))
                elif len(values) < 6 or len(values) % 2:
                    self.fail(f"POLYGON with {len(values)} coordinates")
                shapes.append((layer, keyword, tuple(values)))
            elif keyword == "VIA":
                if len(words) != 3:
                    self.fail(f"VIA {' '.join(words)} is not 'X Y NAME'")
                shapes.append((words[2], "VIA", self.numbers(words[:2], 2)))
            elif keyword in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
                continue
            else:
                self.fail(f"unparsed geometry statement {keyword}")


def read_macro(path, name):
    macros = Parser(path).library()
    if name is None:
        if len(macros) != 1:
            raise LefError(f"{path}: {len(macros)} macros, give --macro")
        name = next(iter(macros))
    if name not in macros:
        raise LefError(f"{path}: no macro {name}")
    macro = macros[name]
    if macro["size"] is None:
        raise LefError(f"{path}: macro {name} has no SIZE")
    return macro


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {format_value(values)}"


def compare(first, second, first_label, second_label):
    problems = []

    # Compare the outline
    for key, label in (("class", "CLASS"), ("size", "SIZE"), ("foreign", "FOREIGN"), ("origin", "ORIGIN")):
        first_value, second_value = first[key], second[key]
        if first_value != second_value:
            separator = " BY " if key == "size" else " "
            problems.append(f"outline: {label} {format_value(first_value, separator)} in {first_label}, "
                            f"{format_value(second_value, separator)} in {second_label}")
    if not problems:
        print(f"outline: same, SIZE {format_value(first['size'], ' BY ')}, "
              f"FOREIGN {format_value(first['foreign'])}, ORIGIN {format_value(first['origin'])}")

    # Compare the pin names
    first_pins, second_pins = first["pins"], second["pins"]
    for name in sorted(set(first_pins) - set(second_pins)):
        problems.append(f"pin {name}: only in {first_label}")
    for name in sorted(set(second_pins) - set(first_pins)):
        problems.append(f"pin {name}: only in {second_label}")

    # Compare direction, use and every shape of each common pin
    common = sorted(set(first_pins) & set(second_pins))
    for name in common:
        a, b = first_pins[name], second_pins[name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                problems.append(f"pin {name}: {key} {a[key]} in {first_label}, {b[key]} in {second_label}")
        if a["ports"] != b["ports"]:
            first_shapes = sorted(shape for port in a["ports"] for shape in port)
            second_shapes = sorted(shape for port in b["ports"] for shape in port)
            if first_shapes == second_shapes:
                problems.append(f"pin {name}: same shapes, grouped into other ports")
            else:
                lost = [shape_text(shape) for shape in first_shapes if shape not in second_shapes]
                gained = [shape_text(shape) for shape in second_shapes if shape not in first_shapes]
                problems.append(f"pin {name}: shapes differ, {'; '.join(lost) or 'nothing'} in {first_label}, "
                                f"{'; '.join(gained) or 'nothing'} in {second_label}")
    print(f"pins: {len(common)} in both, {len(first_pins)} in {first_label}, {len(second_pins)} in {second_label}")
    return problems


def format_value(value, separator=" "):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return separator.join(str(item) for item in value)
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="Check that two LEF abstracts have the same outline and pins.")
    parser.add_argument("first", help="LEF of one revision, such as the base")
    parser.add_argument("second", help="LEF of the other revision")
    parser.add_argument("--macro", help="macro to compare, when a file holds several")
    args = parser.parse_args()

    # Read both abstracts
    macros = []
    for label, path in (("first", args.first), ("second", args.second)):
        print(f"compare_lef: reading {label}, {path}")
        try:
            macro = read_macro(path, args.macro)
        except (OSError, LefError) as error:
            print(f"compare_lef: cannot compare, {error}")
            return 2
        shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
        print(f"  macro {macro['name']}, {len(macro['pins'])} pins with {shapes} shapes, "
              f"obstructions on {len(macro['obstruction_layers'])} layers")
        macros.append(macro)
    if not macros[0]["pins"]:
        print("compare_lef: cannot compare, the first abstract has no pins")
        return 2

    # Compare and report every difference
    problems = compare(macros[0], macros[1], "first", "second")
    shown = 200
    for problem in problems[:shown]:
        print(f"  {problem}")
    if len(problems) > shown:
        print(f"  and {len(problems) - shown} more")
    if problems:
        print(f"compare_lef: FAIL, {len(problems)} {'difference' if len(problems) == 1 else 'differences'} in outline or pins")
        return 1
    print(f"compare_lef: PASS, same outline and {len(macros[0]['pins'])} pins with the same directions, "
          f"layers and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
