#!/usr/bin/env python3
# Block timing model comparison

import argparse
import math
import os
import re
import sys

TIME_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_constraint", "fall_constraint")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_UNITS = {"ff": 1.0, "pf": 1e3}

# Indices are compared after conversion to ps and fF, so a tiny tolerance
# takes up the rounding of the unit scale. Values get the same margin on top
# of the tolerance, to avoid failing a gap of exactly 1.00 ps.
FLOAT_SLACK = 1e-6

TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\\/]|/(?!\*))+)
""", re.X | re.S)


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attrs, self.lines, self.complex, self.groups = {}, {}, {}, []


# Liberty reader

def tokenize(text, path):
    tokens, pos, line = [], 0, 1
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if not match:
            raise ModelError(f"{path}:{line}: cannot read {text[pos:pos + 30].splitlines()[0]!r}")
        kind, value = match.lastgroup, match.group()
        if kind == "string":
            tokens.append(("value", re.sub(r"\\\r?\n", "", value[1:-1]), line))
        elif kind == "word":
            tokens.append(("value", value, line))
        elif kind == "punct":
            tokens.append((value, value, line))
        line += value.count("\n")
        pos = match.end()
    return tokens


def parse(tokens, path):
    pos = 0

    def take(*kinds):
        nonlocal pos
        if pos >= len(tokens):
            raise ModelError(f"{path}: file ends early, expected {' or '.join(kinds)}")
        kind, value, line = tokens[pos]
        if kind not in kinds:
            raise ModelError(f"{path}:{line}: expected {' or '.join(kinds)}, found {value!r}")
        pos += 1
        return value, line

    def body(group):
        while True:
            if pos >= len(tokens):
                raise ModelError(f"{path}: file ends inside {group.kind} ({', '.join(group.args)}) "
                                 f"of line {group.line}")
            if tokens[pos][0] == "}":
                take("}")
                return
            name, line = take("value")
            if take(":", "(")[0] == ":":
                value = take("value")[0]
                take(";")
                if name in group.attrs:
                    raise ModelError(f"{path}:{line}: {name} given twice in {group.kind}")
                group.attrs[name], group.lines[name] = value, line
                continue
            args = []
            while tokens[pos:pos + 1] and tokens[pos][0] != ")":
                args.append(take("value")[0])
                if tokens[pos:pos + 1] and tokens[pos][0] != ")":
                    take(",")
            take(")")
            if take(";", "{")[0] == ";":
                group.complex.setdefault(name, []).append((args, line))
            else:
                child = Group(name, args, line)
                body(child)
                group.groups.append(child)

    name, line = take("value")
    if name != "library":
        raise ModelError(f"{path}:{line}: expected a library group, found {name!r}")
    take("(")
    library = Group("library", [take("value")[0]], line)
    take(")")
    take("{")
    body(library)
    if pos < len(tokens):
        raise ModelError(f"{path}:{tokens[pos][2]}: text after the end of the library")
    return library


# Model of one file

def numbers(texts, scale, where):
    try:
        return [float(item) * scale for text in texts for item in text.split(",") if item.strip()]
    except ValueError:
        raise ModelError(f"{where}: not a list of numbers: {' '.join(texts)[:60]!r}") from None


def unit(text, table, where):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in table:
        raise ModelError(f"{where}: unknown unit {text!r}")
    return float(match.group(1)) * table[match.group(2).lower()]


def axis_scale(variable, time_scale, cap_scale, where):
    if "transition" in variable:
        return time_scale
    if "capacitance" in variable:
        return cap_scale
    raise ModelError(f"{where}: unknown table variable {variable!r}")


def read_model(path):
    if not os.path.isfile(path):
        raise ModelError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="strict") as handle:
        library = parse(tokenize(handle.read(), path), path)

    # Read the units
    if "time_unit" not in library.attrs:
        raise ModelError(f"{path}: no time_unit")
    time_scale = unit(library.attrs["time_unit"], TIME_UNITS, f"{path}:{library.lines['time_unit']}")
    cap_scale = 1.0
    for args, line in library.complex.get("capacitive_load_unit", []):
        cap_scale = unit("".join(args), CAP_UNITS, f"{path}:{line}")

    # Collect templates and bus types
    templates, bus_types = {"scalar": ()}, {}
    for group in library.groups:
        where = f"{path}:{group.line}"
        if group.kind == "lu_table_template":
            axes = []
            for number in (1, 2, 3):
                variable = group.attrs.get(f"variable_{number}")
                if variable is None:
                    break
                texts = [text for args, _ in group.complex.get(f"index_{number}", []) for text in args]
                scale = axis_scale(variable, time_scale, cap_scale, where)
                axes.append((variable, tuple(numbers(texts, scale, where))))
            templates[group.args[0]] = tuple(axes)
        elif group.kind == "type":
            bus_types[group.args[0]] = (group.attrs.get("bit_from"), group.attrs.get("bit_to"))

    model = {"name": library.args[0], "cells": {}, "attrs": {
        name: value for name, value in library.attrs.items()
        if name != "comment" and not name.endswith("_unit")}}
    for cell in (group for group in library.groups if group.kind == "cell"):
        pins, arcs = {}, {}
        add_pins(cell, pins, arcs, templates, bus_types, time_scale, cap_scale, path)
        if not arcs:
            raise ModelError(f"{path}: cell {cell.args[0]} holds no timing arcs")
        model["cells"][cell.args[0]] = (pins, arcs)
    if not model["cells"]:
        raise ModelError(f"{path}: no cell")
    return model


def add_pins(parent, pins, arcs, templates, bus_types, time_scale, cap_scale, path):
    for group in parent.groups:
        if group.kind not in ("pin", "bus", "bundle"):
            continue
        where = f"{path}:{group.line}"
        entry = {"direction": group.attrs.get("direction"), "clock": group.attrs.get("clock", "false")}
        for name in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if name in group.attrs:
                entry[name] = numbers([group.attrs[name]], cap_scale, where)[0]
        if group.kind == "bus":
            if group.attrs.get("bus_type") not in bus_types:
                raise ModelError(f"{where}: bus {group.args} has no known bus_type")
            entry["range"] = bus_types[group.attrs["bus_type"]]
        for name in group.args:
            key = name if group.kind == "pin" else f"{group.kind} {name}"
            if key in pins:
                raise ModelError(f"{where}: pin {name} given twice")
            pins[key] = entry
            for timing in (child for child in group.groups if child.kind == "timing"):
                add_arcs(name, timing, arcs, templates, time_scale, cap_scale, path)
        add_pins(group, pins, arcs, templates, bus_types, time_scale, cap_scale, path)


def add_arcs(pin, timing, arcs, templates, time_scale, cap_scale, path):
    where = f"{path}:{timing.line}"
    tables = {}
    for group in timing.groups:
        if group.kind not in TIME_TABLES:
            raise ModelError(f"{path}:{group.line}: cannot compare table {group.kind}")
        if not group.args or group.args[0] not in templates:
            raise ModelError(f"{path}:{group.line}: unknown template {group.args}")
        axes = list(templates[group.args[0]])
        for number, (variable, _) in enumerate(axes, 1):
            override = group.complex.get(f"index_{number}")
            if override:
                scale = axis_scale(variable, time_scale, cap_scale, f"{path}:{group.line}")
                axes[number - 1] = (variable, tuple(numbers(override[0][0], scale, f"{path}:{group.line}")))
        values = [text for args, _ in group.complex.get("values", []) for text in args]
        values = numbers(values, time_scale, f"{path}:{group.line}")
        if len(values) != math.prod(len(index) for _, index in axes) or not values:
            raise ModelError(f"{path}:{group.line}: {group.kind} holds {len(values)} values, "
                             f"not the {' x '.join(str(len(index)) for _, index in axes)} of its indices")
        if group.kind in tables:
            raise ModelError(f"{path}:{group.line}: {group.kind} given twice in one arc")
        tables[group.kind] = (tuple(axes), values)
    if not tables:
        raise ModelError(f"{where}: timing group of {pin} holds no table")

    # Name the arc by every attribute of its group
    # The router writes each clock-to-output arc twice, the early copy with
    # sdf_cond 1'b1, so related_pin and timing_type alone are not unique.
    attrs = dict(timing.attrs)
    attrs.setdefault("timing_type", "combinational")
    related = attrs.pop("related_pin", "").split() or [""]
    for related_pin in related:
        key = (pin, related_pin, tuple(sorted(attrs.items())))
        if key in arcs:
            raise ModelError(f"{where}: two timing groups are the arc {describe(key)}")
        arcs[key] = tables


def describe(key):
    pin, related_pin, attrs = key
    attrs = dict(attrs)
    text = f"{pin} <- {related_pin or '(none)'} {attrs.pop('timing_type')}"
    return text + "".join(f" {name}={value}" for name, value in attrs.items())


# Comparison

KINDS = ("library", "cell", "pin set", "pin", "arc set", "table set", "index", "value")

# A clock pin's own limits follow the registers inside (the worst path between
# them, and their pulse widths), so they are printed and not held to the
# tolerance of the port arcs.
CLOCK_LIMITS = ("minimum_period", "min_pulse_width")


def compare(reference, model, tolerance, cap_tolerance):
    failures, largest, count, notes = [], (-1.0, "no table"), 0, []
    if reference["name"] != model["name"]:
        failures.append(("library", f"library name {model['name']} against {reference['name']}"))
    for name in sorted(set(reference["attrs"]) | set(model["attrs"])):
        if reference["attrs"].get(name) != model["attrs"].get(name):
            failures.append(("library", f"library {name} {model['attrs'].get(name)} against "
                                        f"{reference['attrs'].get(name)}"))
    for cell in sorted(set(reference["cells"]) | set(model["cells"])):
        if cell not in model["cells"] or cell not in reference["cells"]:
            failures.append(("cell", f"cell {cell} {'missing' if cell not in model['cells'] else 'extra'}"))
            continue
        ref_pins, ref_arcs = reference["cells"][cell]
        pins, arcs = model["cells"][cell]

        # Compare the pins
        for pin in sorted(set(ref_pins) | set(pins)):
            if pin not in pins or pin not in ref_pins:
                failures.append(("pin set", f"pin {pin} {'missing' if pin not in pins else 'extra'}"))
                continue
            for name in sorted(set(ref_pins[pin]) | set(pins[pin])):
                ref_value, value = ref_pins[pin].get(name), pins[pin].get(name)
                if isinstance(ref_value, float) and isinstance(value, float):
                    if abs(value - ref_value) > cap_tolerance:
                        failures.append(("pin", f"pin {pin} {name} {value:.4f} against {ref_value:.4f} fF"))
                elif ref_value != value:
                    failures.append(("pin", f"pin {pin} {name} {value} against {ref_value}"))

        # Compare the arcs
        for key in sorted(set(ref_arcs) | set(arcs)):
            if key not in arcs or key not in ref_arcs:
                failures.append(("arc set", f"arc {describe(key)} {'missing' if key not in arcs else 'extra'}"))
                continue
            count += 1
            for table in sorted(set(ref_arcs[key]) | set(arcs[key])):
                if table not in arcs[key] or table not in ref_arcs[key]:
                    state = "missing" if table not in arcs[key] else "extra"
                    failures.append(("table set", f"arc {describe(key)} {table} {state}"))
                    continue
                ref_axes, ref_values = ref_arcs[key][table]
                axes, values = arcs[key][table]
                if dict(key[2]).get("timing_type") in CLOCK_LIMITS:
                    notes.append(f"{describe(key)} {table} {max(values):.2f} ps against {max(ref_values):.2f} ps, "
                                 f"a limit of the registers inside, not a port arc")
                    continue

                # Read the model at the reference's points where the writer chose others
                if not same_axes(ref_axes, axes):
                    values = resample(axes, values, ref_axes)
                    if values is None:
                        failures.append(("index", f"arc {describe(key)} {table} index {show_axes(axes)} "
                                                  f"against {show_axes(ref_axes)}"))
                        continue
                    notes.append(f"{describe(key)} {table} read at the reference's index points")
                axes = ref_axes
                gaps = [abs(value - ref_value) for value, ref_value in zip(values, ref_values)]
                worst = max(range(len(gaps)), key=gaps.__getitem__)
                place = f"{describe(key)} {table}{position(worst, axes)}"
                if gaps[worst] > largest[0]:
                    largest = (gaps[worst], place)
                if gaps[worst] > tolerance + FLOAT_SLACK:
                    over = sum(gap > tolerance + FLOAT_SLACK for gap in gaps)
                    failures.append(("value", f"arc {place} {values[worst]:.2f} against "
                                              f"{ref_values[worst]:.2f} ps, {over} of {len(gaps)} values "
                                              f"over {tolerance:g} ps"))
    return failures, largest, count, notes


def interpolate(index, point):
    """Neighbours and weight of a point inside an index, or None outside it"""
    if point < index[0] - FLOAT_SLACK or point > index[-1] + FLOAT_SLACK:
        return None
    if len(index) == 1:
        return 0, 0, 0.0
    for low in range(len(index) - 1):
        if point <= index[low + 1] + FLOAT_SLACK or low == len(index) - 2:
            span = index[low + 1] - index[low]
            return low, low + 1, min(max((point - index[low]) / span, 0.0), 1.0)
    return None


def resample(axes, values, ref_axes):
    """A table's values at another index of the same variables, or None"""
    if len(axes) != len(ref_axes) or any(name != ref_name for (name, _), (ref_name, _) in zip(axes, ref_axes)):
        return None
    sizes = [len(index) for _, index in axes]
    ref_sizes = [len(index) for _, index in ref_axes]
    result = []
    for flat in range(math.prod(ref_sizes)):
        place = []
        for size in reversed(ref_sizes):
            place.append(flat % size)
            flat //= size
        place.reverse()
        weights = []
        for (_, index), (_, ref_index), item in zip(axes, ref_axes, place):
            found = interpolate(index, ref_index[item])
            if found is None:
                return None
            weights.append(found)
        value = 0.0
        for corner in range(2 ** len(weights)):
            weight, offset = 1.0, 0
            for axis, (low, high, fraction) in enumerate(weights):
                upper = (corner >> axis) & 1
                weight *= fraction if upper else 1.0 - fraction
                offset = offset * sizes[axis] + (high if upper else low)
            value += weight * values[offset]
        result.append(value)
    return result


def same_axes(first, second):
    return len(first) == len(second) and all(
        name == other_name and len(index) == len(other_index)
        and all(abs(a - b) <= FLOAT_SLACK for a, b in zip(index, other_index))
        for (name, index), (other_name, other_index) in zip(first, second))


def show_axes(axes):
    return "; ".join(f"{name} ({','.join(f'{value:g}' for value in index)})" for name, index in axes) or "scalar"


def position(flat, axes):
    place = []
    for _, index in reversed(axes):
        place.append(flat % len(index))
        flat //= len(index)
    return "".join(f"[{item}]" for item in reversed(place))


# Pairs

def main():
    parser = argparse.ArgumentParser(description="Compare the port timing arcs of block timing models.")
    parser.add_argument("--reference", action="append", default=[], help="reference model, in order")
    parser.add_argument("--model", action="append", default=[], help="model checked against the reference")
    parser.add_argument("--pair", nargs=2, action="append", default=[], metavar=("REFERENCE", "MODEL"))
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--cap-tolerance-ff", type=float, default=0.01)
    parser.add_argument("--show", type=int, default=10, help="failure lines shown of each kind")
    options = parser.parse_args()
    if len(options.reference) != len(options.model):
        parser.error("--reference and --model must be given the same number of times")
    pairs = list(zip(options.reference, options.model)) + [tuple(pair) for pair in options.pair]
    if not pairs:
        parser.error("no pair of models given")

    failed = 0
    for reference_path, model_path in pairs:
        label = os.path.basename(reference_path).removesuffix(".lib")
        print(f"compare-models: {label}: {model_path} against {reference_path}")
        try:
            reference = read_model(reference_path)
            model = read_model(model_path)
        except (ModelError, OSError, UnicodeDecodeError) as error:
            print(f"compare-models: {label}: FAIL, {error}")
            failed += 1
            continue
        sizes = [(sum(len(pins) for pins, _ in each["cells"].values()),
                  sum(len(arcs) for _, arcs in each["cells"].values())) for each in (reference, model)]
        print(f"compare-models: {label}: reference {sizes[0][1]} arcs on {sizes[0][0]} pins, "
              f"model {sizes[1][1]} arcs on {sizes[1][0]} pins")
        failures, (gap, place), count, notes = compare(reference, model, options.tolerance_ps,
                                                       options.cap_tolerance_ff)
        if not count:
            failures.append(("arc set", "no arc in common"))
        for text in notes:
            print(f"compare-models: {label}: note: {text}")

        # Print the first failures of each kind
        for kind in KINDS:
            lines = [text for each, text in failures if each == kind]
            for text in lines[:options.show]:
                print(f"compare-models: {label}: {text}")
            if len(lines) > options.show:
                print(f"compare-models: {label}: {len(lines) - options.show} more {kind} failures")
        counts = ", ".join(f"{sum(each == kind for each, _ in failures)} {kind}"
                           for kind in KINDS if any(each == kind for each, _ in failures))
        result = f"FAIL ({counts})" if failures else "PASS"
        print(f"compare-models: {label}: {count} arcs compared, largest difference {max(gap, 0.0):.2f} ps "
              f"at {place}, {result}")
        failed += bool(failures)

    if failed:
        print(f"compare-models: FAIL, {failed} of {len(pairs)} models differ or cannot be read")
        return 1
    print(f"compare-models: PASS, {len(pairs)} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
