#!/usr/bin/env python3
"""Holds the slice abstract (LEF) to the pin edge and to the four placements of the top's floorplan.

Every signal pin must lie on the pin edge of the slice's setup, on its pin layer, which must run across that
edge, and touch no other edge. The top places the slice in four orientations (flow/qrl_top/floorplan.tcl), each
with its pin edge toward the spine; every pin is mirrored into each of them and must then lie on the side that
faces the spine. A statement that the reader does not know, a missing file or a missing outline fails the check.
"""

import argparse
import os
import re
import sys

SIDES = ("north", "south", "east", "west")


class LefError(Exception):
    pass


def tokens(path):
    """(token, line) pairs of a LEF file, without its comments."""
    found = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            for match in re.finditer(r'"[^"]*"|#.*|;|[^\s;]+', line):
                text = match.group(0)
                if text.startswith("#"):
                    break
                found.append((text, number))
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens(path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0

    def take(self):
        if self.index >= len(self.tokens):
            raise LefError(f"{self.path}: the file ends inside a statement")
        self.index += 1
        return self.tokens[self.index - 1][0]

    def statement(self):
        """The tokens up to the next ';', which is dropped."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        line = self.line()
        words = [self.take(), self.take()]
        if words != ["END", name]:
            raise LefError(f"{self.path}:{line}: 'END {name}' expected, found {' '.join(words)}")

    def fail(self, what):
        raise LefError(f"{self.path}:{self.line()}: {what}")


def number(reader, text):
    try:
        return float(text)
    except ValueError:
        reader.fail(f"'{text}' is not a number")


def read_port(reader, units):
    """Rectangles of one PORT as (layer, x0, y0, x1, y1) in database units."""
    rects = []
    layer = None
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            return rects
        words = reader.statement()
        if not words:
            reader.fail("empty statement in a PORT")
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "CLASS":
            continue
        elif words[0] == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                reader.fail(f"RECT with {len(values)} values")
            if layer is None:
                reader.fail("RECT before any LAYER")
            x0, y0, x1, y1 = (round(number(reader, value) * units) for value in values)
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            reader.fail(f"statement '{' '.join(words)}' in a PORT is not understood (only LAYER and RECT are)")


def read_pin(reader, name, units):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "rects": [], "line": reader.line()}
    while True:
        word = reader.peek()
        if word == "END":
            reader.expect_end(name)
            return pin
        if word == "PORT":
            reader.take()
            pin["rects"] += read_port(reader, units)
            continue
        words = reader.statement()
        if not words:
            reader.fail(f"empty statement in pin {name}")
        if words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
            continue
        else:
            reader.fail(f"statement '{' '.join(words)}' in pin {name} is not understood")


def read_obstructions(reader):
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            return
        words = reader.statement()
        if not words or words[0] not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "DESIGNRULEWIDTH"):
            reader.fail(f"statement '{' '.join(words)}' in OBS is not understood")


def read_macro(reader, name, units):
    macro = {"name": name, "class": None, "size": None, "origin": (0, 0), "foreign": None, "symmetry": None,
             "pins": [], "line": reader.line()}
    while True:
        word = reader.peek()
        if word == "END":
            reader.expect_end(name)
            return macro
        if word == "PIN":
            reader.take()
            pin_name = reader.take()
            macro["pins"].append(read_pin(reader, pin_name, units))
            continue
        if word == "OBS":
            reader.take()
            read_obstructions(reader)
            continue
        words = reader.statement()
        if not words:
            reader.fail(f"empty statement in macro {name}")
        key = words[0]
        if key == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                reader.fail(f"SIZE statement '{' '.join(words)}'")
            macro["size"] = (round(number(reader, words[1]) * units), round(number(reader, words[3]) * units))
        elif key == "ORIGIN":
            macro["origin"] = tuple(round(number(reader, value) * units) for value in words[1:3])
        elif key == "FOREIGN":
            macro["foreign"] = words[1:]
        elif key == "SYMMETRY":
            macro["symmetry"] = words[1:]
        elif key in ("SITE", "SOURCE", "EEQ"):
            continue
        else:
            reader.fail(f"statement '{' '.join(words)}' in macro {name} is not understood")


def read_lef(path):
    reader = Reader(path)
    units = None
    macros = []
    while reader.peek() is not None:
        word = reader.peek()
        if word == "MACRO":
            reader.take()
            name = reader.take()
            if units is None:
                reader.fail("MACRO before UNITS, so its figures have no scale")
            macros.append(read_macro(reader, name, units))
        elif word == "UNITS":
            reader.take()
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    units = int(number(reader, words[2]))
                else:
                    reader.fail(f"statement '{' '.join(words)}' in UNITS is not understood")
            reader.expect_end("UNITS")
        elif word == "END":
            reader.expect_end("LIBRARY")
            if reader.peek() is not None:
                reader.fail("text after END LIBRARY")
        else:
            words = reader.statement()
            if not words or words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                reader.fail(f"statement '{' '.join(words)}' is not understood")
    return units, macros


def layer_directions(path):
    """Preferred direction of each routing layer of the kit's technology LEF."""
    directions = {}
    layer = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", line)
            if match and layer:
                directions[layer] = match.group(1).lower()
            if re.match(r"\s*END\s+(\S+)\s*$", line):
                layer = None
    if not directions:
        raise LefError(f"{path}: no routing layer with a DIRECTION")
    return directions


def setup_value(path, name):
    with open(path) as file:
        for line in file:
            match = re.match(rf"\s*set\s+{name}\s+(\S+)\s*$", line)
            if match:
                return match.group(1)
    raise LefError(f"{path}: no 'set {name}'")


def slice_placements(path):
    """(index, column, row, orientation) of each place_macro of a slice in the top's floorplan script."""
    placements = []
    pattern = re.compile(r"^\s*place_macro\s+-macro_name\s+\[lindex\s+\$slices\s+(\d+)\]\s+"
                         r"-location\s+\[list\s+\$(\w+)_x\s+\$(\w+)_y\]\s+-orientation\s+(\w+)\s*$")
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            if "place_macro" not in line or "$slices" not in line:
                continue
            match = pattern.match(line)
            if not match:
                raise LefError(f"{path}:{line_number}: slice placement not understood: {line.strip()}")
            placements.append((int(match.group(1)), match.group(2), match.group(3), match.group(4)))
    return placements


def transform(rect, orientation, width, height):
    """A rectangle of the macro as it lies in the placed outline of that orientation."""
    layer, x0, y0, x1, y1 = rect
    if orientation == "R0":
        return rect
    if orientation == "MX":
        return (layer, x0, height - y1, x1, height - y0)
    if orientation == "MY":
        return (layer, width - x1, y0, width - x0, y1)
    if orientation == "R180":
        return (layer, width - x1, height - y1, width - x0, height - y0)
    raise LefError(f"orientation {orientation} is not a mirror of R0 (R0, MX, MY, R180)")


def sides_touched(rect, width, height):
    _, x0, y0, x1, y1 = rect
    touched = []
    if y1 == height:
        touched.append("north")
    if y0 == 0:
        touched.append("south")
    if x1 == width:
        touched.append("east")
    if x0 == 0:
        touched.append("west")
    return touched


def check(arguments, failures, notes):
    units, macros = read_lef(arguments.lef)
    directions = layer_directions(arguments.tech_lef)
    pin_edge = setup_value(arguments.setup, "pin_edge")
    pin_layer = setup_value(arguments.setup, "pin_layer")
    placements = slice_placements(arguments.floorplan)
    if pin_edge not in SIDES:
        raise LefError(f"{arguments.setup}: pin_edge '{pin_edge}' is not a side")

    chosen = [macro for macro in macros if macro["name"] == arguments.design]
    if len(macros) != 1 or len(chosen) != 1:
        failures.append(f"{arguments.lef} holds the macros {[m['name'] for m in macros]}, not {arguments.design} alone")
    if not chosen:
        return
    macro = chosen[0]
    if macro["class"] != "BLOCK":
        failures.append(f"{macro['name']} is of class {macro['class']}, not BLOCK")
    if macro["size"] is None:
        failures.append(f"{macro['name']} has no SIZE, so no outline to hold the pins to")
        return
    if macro["origin"] != (0, 0):
        failures.append(f"{macro['name']} has its ORIGIN at {macro['origin']} database units, not at 0 0")
    if macro["foreign"] and len(macro["foreign"]) >= 3 and [float(v) for v in macro["foreign"][1:3]] != [0.0, 0.0]:
        failures.append(f"{macro['name']} has its FOREIGN cell at {' '.join(macro['foreign'][1:3])}, not at 0 0")
    width, height = macro["size"]

    def um(value):
        return value / units

    def where(rect):
        return f"({um(rect[1]):.3f} {um(rect[2]):.3f}) ({um(rect[3]):.3f} {um(rect[4]):.3f}) on {rect[0]}"

    # Signal pins on the pin edge, on the pin layer, which runs across the edge
    across = "horizontal" if pin_edge in ("east", "west") else "vertical"
    if directions.get(pin_layer) != across:
        failures.append(f"the pin layer {pin_layer} runs {directions.get(pin_layer, 'in no known direction')}, "
                        f"not {across} across the {pin_edge} edge")
    names = [pin["name"] for pin in macro["pins"]]
    for name in sorted({name for name in names if names.count(name) > 1}):
        failures.append(f"pin {name} is defined {names.count(name)} times")
    signals = [pin for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        failures.append(f"{macro['name']} has no signal pins")
    for pin in signals:
        if not pin["rects"]:
            failures.append(f"pin {pin['name']} has no shape")
        for rect in pin["rects"]:
            layer, x0, y0, x1, y1 = rect
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                failures.append(f"pin {pin['name']} at {where(rect)} reaches outside the outline")
            if layer != pin_layer:
                failures.append(f"pin {pin['name']} at {where(rect)} is not on the pin layer {pin_layer}")
            touched = sides_touched(rect, width, height)
            if pin_edge not in touched:
                failures.append(f"pin {pin['name']} at {where(rect)} is off the {pin_edge} edge")
            for side in touched:
                if side != pin_edge:
                    failures.append(f"pin {pin['name']} at {where(rect)} touches the {side} edge")

    # Shapes of two pins on one layer must not meet, in any orientation
    shapes = [(pin["name"], rect) for pin in signals for rect in pin["rects"]]
    for index, (name, (layer, x0, y0, x1, y1)) in enumerate(shapes):
        for other, (other_layer, u0, v0, u1, v1) in shapes[index + 1:]:
            if other != name and other_layer == layer and u0 < x1 and x0 < u1 and v0 < y1 and y0 < v1:
                failures.append(f"pins {name} and {other} overlap on {layer}")

    # The four placements of the top: the spine lies east of the west column and west of the east column.
    if len(placements) != 4:
        failures.append(f"{arguments.floorplan} places {len(placements)} slices, not 4")
    spine_side = {"west": "east", "east": "west"}
    orientations = []
    for index, column, row, orientation in placements:
        label = f"slice {index} ({column} column, {row} row, {orientation})"
        if column not in spine_side:
            failures.append(f"{label}: column '{column}' is neither west nor east of the spine")
            continue
        facing = spine_side[column]
        orientations.append(orientation)
        try:
            away = 0
            for pin in signals:
                for rect in pin["rects"]:
                    placed = transform(rect, orientation, width, height)
                    if facing not in sides_touched(placed, width, height):
                        away += 1
                        if away <= 5:
                            failures.append(f"{label}: pin {pin['name']} lies at {where(placed)}, "
                                            f"not on the {facing} side that faces the spine")
            if away > 5:
                failures.append(f"{label}: {away} pin shapes in all are not on the {facing} side")
            elif away == 0:
                notes.append(f"{label}: all {len(signals)} signal pins on its {facing} side, toward the spine")
        except LefError as error:
            failures.append(f"{label}: {error}")

    # LEF names the orientations a macro may take in SYMMETRY; the placements need X for MX, Y for MY, both for R180.
    needed = set()
    for orientation in orientations:
        needed |= {"MX": {"X"}, "MY": {"Y"}, "R180": {"X", "Y"}}.get(orientation, set())
    declared = set(macro["symmetry"] or [])
    if needed - declared:
        notes.append(f"{macro['name']} declares SYMMETRY {' '.join(sorted(declared)) or '(none)'}; the placements "
                     f"{', '.join(sorted(set(orientations)))} would need {' '.join(sorted(needed))}")

    notes.append(f"{macro['name']}: {um(width):.3f} x {um(height):.3f} um, {len(signals)} signal pins on the "
                 f"{pin_edge} edge checked, {len(macro['pins']) - len(signals)} supply pins left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="the slice abstract")
    parser.add_argument("--design", default="qrl_slice")
    parser.add_argument("--setup", default="flow/qrl_slice/setup.tcl", help="gives pin_edge and pin_layer")
    parser.add_argument("--floorplan", default="flow/qrl_top/floorplan.tcl", help="places the four slices")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    arguments = parser.parse_args()

    failures = []
    notes = []
    try:
        check(arguments, failures, notes)
    except (OSError, LefError, ValueError) as error:
        failures.append(f"the check could not run: {error}")
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"ABSTRACT CHECK FAIL: {len(failures)} items")
        sys.exit(1)
    print("ABSTRACT CHECK PASS")


if __name__ == "__main__":
    main()
