#!/usr/bin/env python3
# =============================================================================
# check_pins_same.py  Abstract pins against an earlier abstract, pin by pin
# =============================================================================
"""Fails unless the abstract holds exactly the pins of the earlier abstract,
each with the same direction, use, shape class, layers and port shapes at
the same coordinates, and the macro the same class, origin, size and
obstructions. Coordinates are compared as exact decimals on each file's
database grid. Prints a FAIL line for every differing pin and exits 1, also
on a statement that it does not read."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

TAG = "check-pins-same"
TOP_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")


class CannotCheck(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF reader
# -----------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CannotCheck(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.words = []
        for number, line in enumerate(lines, 1):
            for word in re.findall(r'"[^"]*"|;|#.*|[^\s;]+', line):
                if word.startswith("#"):
                    break
                self.words.append((word, number))
        self.index = 0

    def where(self):
        if self.index == 0:
            return f"{self.path} line 1"
        return f"{self.path} line {self.words[self.index - 1][1]}"

    def next(self, inside):
        if self.index >= len(self.words):
            raise CannotCheck(f"{self.path} ends inside {inside}")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def statement(self, inside):
        words = []
        while True:
            word = self.next(inside)
            if word == ";":
                return words
            words.append(word)

    def refuse(self, word, inside):
        raise CannotCheck(f"{self.where()}: '{word}' in {inside} is not read by this check")


def read_number(tokens, text, grid):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise CannotCheck(f"{tokens.where()}: '{text}' is not a number")
    if not value.is_finite():
        raise CannotCheck(f"{tokens.where()}: '{text}' is not a number")
    if grid is not None and (value * grid) % 1 != 0:
        raise CannotCheck(f"{tokens.where()}: {text} is off the database grid of {grid} per micron")
    return value


def read_geometry(tokens, inside, grid):
    """Shapes of a PORT or OBS section, each as (layer, kind, mask, corners)."""
    shapes = []
    layer = None
    while True:
        word = tokens.next(inside)
        if word == "END":
            return shapes
        words = tokens.statement(inside)
        if word == "LAYER":
            if len(words) != 1:
                tokens.refuse(" ".join([word] + words), inside)
            layer = words[0]
            continue
        if word == "CLASS" and len(words) == 1:
            shapes.append((None, "CLASS", words[0], ()))
            continue
        if word not in ("RECT", "POLYGON"):
            tokens.refuse(word, inside)
        if layer is None:
            raise CannotCheck(f"{tokens.where()}: {word} before any LAYER in {inside}")
        mask = None
        if words[:1] == ["MASK"] and len(words) > 1:
            mask, words = words[1], words[2:]
        values = [read_number(tokens, text, grid) for text in words]
        if word == "RECT":
            if len(values) != 4:
                raise CannotCheck(f"{tokens.where()}: RECT of {len(values)} numbers in {inside}")
            x0, y0, x1, y1 = values
            values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
        elif len(values) < 6 or len(values) % 2:
            raise CannotCheck(f"{tokens.where()}: POLYGON of {len(values)} numbers in {inside}")
        shapes.append((layer, word, mask, tuple(values)))


def read_pin(tokens, grid):
    name = tokens.next("a PIN")
    inside = f"PIN {name}"
    pin = {"attributes": {}, "ports": []}
    while True:
        word = tokens.next(inside)
        if word == "END":
            closing = tokens.next(inside)
            if closing != name:
                raise CannotCheck(f"{tokens.where()}: {inside} closed as {closing}")
            return name, pin
        if word == "PORT":
            pin["ports"].append(tuple(sorted(read_geometry(tokens, inside, grid), key=shape_key)))
            continue
        if word not in PIN_STATEMENTS:
            tokens.refuse(word, inside)
        if word in pin["attributes"]:
            raise CannotCheck(f"{tokens.where()}: {word} twice in {inside}")
        pin["attributes"][word] = " ".join(tokens.statement(inside))


def read_macro(tokens, grid):
    name = tokens.next("a MACRO")
    inside = f"MACRO {name}"
    macro = {"name": name, "header": {}, "pins": {}, "obstructions": []}
    while True:
        word = tokens.next(inside)
        if word == "END":
            closing = tokens.next(inside)
            if closing != name:
                raise CannotCheck(f"{tokens.where()}: {inside} closed as {closing}")
            return macro
        if word == "PIN":
            pin_name, pin = read_pin(tokens, grid)
            if pin_name in macro["pins"]:
                raise CannotCheck(f"{tokens.where()}: PIN {pin_name} appears twice")
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            macro["obstructions"] += read_geometry(tokens, f"OBS of {inside}", grid)
        elif word in MACRO_STATEMENTS:
            words = tokens.statement(inside)
            if word in macro["header"]:
                raise CannotCheck(f"{tokens.where()}: {word} twice in {inside}")
            if word in ("SIZE", "ORIGIN", "FOREIGN"):
                words = [number(read_number(tokens, text, None)) if re.fullmatch(r"-?[0-9.]+", text) else text
                         for text in words]
            macro["header"][word] = " ".join(words)
        else:
            tokens.refuse(word, inside)


def read_lef(path):
    tokens = Tokens(path)
    grid = None
    macros = []
    ended = False
    while tokens.peek() is not None:
        word = tokens.next("the library")
        if ended:
            tokens.refuse(word, "the file after END LIBRARY")
        if word in TOP_STATEMENTS:
            tokens.statement(word)
        elif word == "UNITS":
            while tokens.peek() != "END":
                words = tokens.statement("UNITS")
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    grid = read_number(tokens, words[2], None)
            tokens.next("UNITS")
            if tokens.next("UNITS") != "UNITS":
                raise CannotCheck(f"{tokens.where()}: UNITS not closed by END UNITS")
        elif word == "MACRO":
            if grid is None:
                raise CannotCheck(f"{tokens.where()}: MACRO before UNITS DATABASE MICRONS")
            macros.append(read_macro(tokens, grid))
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.next("the library")
            ended = True
        else:
            tokens.refuse(word, "the library")
    if not ended:
        raise CannotCheck(f"{path} has no END LIBRARY")
    if len(macros) != 1:
        raise CannotCheck(f"{path} holds {len(macros)} MACROs, not 1")
    macro = macros[0]
    if "SIZE" not in macro["header"]:
        raise CannotCheck(f"{path} gives MACRO {macro['name']} no SIZE")
    if not macro["pins"]:
        raise CannotCheck(f"{path} has no PIN")
    return macro


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def shape_key(shape):
    layer, kind, mask, values = shape
    return (layer or "", kind, mask or "", values)


def number(value):
    return format(value.normalize(), "f")


def shape_text(shape):
    layer, kind, mask, values = shape
    if kind == "CLASS":
        return f"CLASS {mask}"
    masked = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{masked} {' '.join(number(value) for value in values)}"


def shifted(shape, dx, dy):
    layer, kind, mask, values = shape
    moved = tuple(value + (dx if index % 2 == 0 else dy) for index, value in enumerate(values))
    return (layer, kind, mask, moved)


def pin_shapes(pin):
    return sorted((shape for port in pin["ports"] for shape in port), key=shape_key)


def port_set(pin):
    return sorted(tuple(shape_key(shape) for shape in port) for port in pin["ports"])


def pin_layers(pin):
    return sorted({shape[0] for shape in pin_shapes(pin) if shape[0] is not None})


def offset(now, before):
    """The one shift that carries every earlier shape onto the new ones, or None."""
    if len(now) != len(before) or not now or any(shape[1] == "CLASS" for shape in now + before):
        return None
    dx = now[0][3][0] - before[0][3][0]
    dy = now[0][3][1] - before[0][3][1]
    if sorted((shifted(shape, dx, dy) for shape in before), key=shape_key) != now:
        return None
    return dx, dy


def shapes_differ(shapes, earlier_shapes):
    extra = [shape for shape in shapes if shape not in earlier_shapes]
    lost = [shape for shape in earlier_shapes if shape not in shapes]
    first_extra = shape_text(extra[0]) if extra else "none"
    first_lost = shape_text(lost[0]) if lost else "none"
    return (f"{len(shapes)} shapes, earlier {len(earlier_shapes)}, "
            f"{len(extra)} not in the earlier (first {first_extra}), "
            f"{len(lost)} of the earlier lost (first {first_lost})")


def pin_faults(now, before):
    faults = []
    for word in PIN_STATEMENTS:
        here, there = now["attributes"].get(word), before["attributes"].get(word)
        if here != there:
            faults.append(f"{word} {here or 'none'}, earlier {there or 'none'}")
    layers, earlier_layers = pin_layers(now), pin_layers(before)
    if layers != earlier_layers:
        faults.append(f"layers {' '.join(layers) or 'none'}, earlier {' '.join(earlier_layers) or 'none'}")
    if port_set(now) == port_set(before):
        return faults

    shapes, earlier_shapes = pin_shapes(now), pin_shapes(before)
    if len(now["ports"]) != len(before["ports"]):
        faults.append(f"{len(now['ports'])} ports, earlier {len(before['ports'])}")
    shift = offset(shapes, earlier_shapes)
    if shift is not None and layers == earlier_layers:
        faults.append(f"moved by {number(shift[0])} {number(shift[1])} um "
                      f"({shape_text(shapes[0])}, earlier {shape_text(earlier_shapes[0])})")
    elif shapes == earlier_shapes:
        faults.append("same shapes grouped into other ports")
    else:
        faults.append(shapes_differ(shapes, earlier_shapes))
    return faults


def compare(now, before, earlier_path):
    lines = []
    for word in MACRO_STATEMENTS:
        here, there = now["header"].get(word), before["header"].get(word)
        if here != there:
            lines.append(f"macro {word}: {here or 'none'}, earlier {there or 'none'}")
    if now["name"] != before["name"]:
        lines.append(f"macro name: {now['name']}, earlier {before['name']}")

    obstructions = sorted(now["obstructions"], key=shape_key)
    earlier_obstructions = sorted(before["obstructions"], key=shape_key)
    for layer in sorted({shape[0] for shape in obstructions + earlier_obstructions}):
        here = [shape for shape in obstructions if shape[0] == layer]
        there = [shape for shape in earlier_obstructions if shape[0] == layer]
        if here != there:
            lines.append(f"obstruction {layer}: {shapes_differ(here, there)}")

    changed = 0
    for name in sorted(set(now["pins"]) | set(before["pins"])):
        if name not in now["pins"]:
            lines.append(f"missing {name}: in {earlier_path} only")
            continue
        if name not in before["pins"]:
            lines.append(f"extra {name}: not in {earlier_path}")
            continue
        faults = pin_faults(now["pins"][name], before["pins"][name])
        if faults:
            changed += 1
            lines.append(f"changed {name}: {'; '.join(faults)}")
    return lines, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--earlier-lef", required=True, help="abstract whose pins it must keep")
    args = parser.parse_args()

    try:
        now, before = read_lef(args.lef), read_lef(args.earlier_lef)
    except CannotCheck as error:
        print(f"{TAG}: FAIL, cannot check: {error}")
        return 1

    lines, changed = compare(now, before, args.earlier_lef)
    if lines:
        for line in lines:
            print(f"{TAG}: FAIL {line}")
        missing = sum(line.startswith("missing ") for line in lines)
        extra = sum(line.startswith("extra ") for line in lines)
        others = len(lines) - changed - missing - extra
        print(f"{TAG}: FAIL, {args.lef} against {args.earlier_lef}: {changed} changed, {missing} missing and "
              f"{extra} extra pins, {others} differences of the macro or its obstructions")
        return 1

    shapes = sum(len(pin_shapes(pin)) for pin in now["pins"].values())
    print(f"{TAG}: PASS, {len(now['pins'])} pins of {args.lef} equal those of {args.earlier_lef} "
          f"(direction, use, layers and {shapes} shapes), SIZE {now['header']['SIZE']} and "
          f"{len(now['obstructions'])} obstruction shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
