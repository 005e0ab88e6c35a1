#!/usr/bin/env python3
# ============================================================================
# east_window.py
# East output window after clk_fwd, from the Liberty views
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True

CELL = "mannar_dif"
MODES = (("cellular", "clk_a"), ("general", "clk_b"))
CORNERS = (("slow", "slow"), ("typ", "typical"), ("fast", "fast"))
VID_PINS = (["vid_valid"]
            + ["vid_data[%d]" % bit for bit in range(15, -1, -1)]
            + ["vid_rate[%d]" % bit for bit in range(7, -1, -1)]
            + ["vid_user[%d]" % bit for bit in range(1, -1, -1)])

LOAD_VARIABLES = ("total_output_net_capacitance",)
TRANSITION_VARIABLES = ("input_net_transition", "input_transition_time")
TIME_UNITS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}
LOAD_UNITS = {"ff": 0.001, "pf": 1.0}


class WindowError(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<blank>[ \t\r]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<mark>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def attribute(self, name, where, required=True):
        found = [value for key, value, _ in self.simple if key == name]
        if len(found) > 1:
            raise WindowError("%s: %s is given %d times" % (where, name, len(found)))
        if not found:
            if required:
                raise WindowError("%s: no %s" % (where, name))
            return None
        return found[0]

    def complex_attribute(self, name, where):
        found = [args for key, args, _ in self.complex if key == name]
        if len(found) > 1:
            raise WindowError("%s: %s is given %d times" % (where, name, len(found)))
        return found[0] if found else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise WindowError("%s line %d: unreadable text %r" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("string", value[1:-1], line))
        elif kind in ("mark", "word", "newline"):
            tokens.append((kind if kind != "mark" else value, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def skip_newlines(self):
        while self.peek()[0] == "newline":
            self.index += 1

    def fail(self, token, expected):
        shown = "end of file" if token[0] == "end" else "newline" if token[0] == "newline" else repr(token[1])
        raise WindowError("%s line %d: %s where %s was expected" % (self.path, token[2], shown, expected))

    def value(self):
        token = self.take()
        if token[0] not in ("word", "string"):
            self.fail(token, "a value")
        return token[1]

    def arguments(self):
        args = []
        self.skip_newlines()
        if self.peek()[0] == ")":
            self.take()
            return args
        while True:
            self.skip_newlines()
            args.append(self.value())
            self.skip_newlines()
            token = self.take()
            if token[0] == ")":
                return args
            if token[0] != ",":
                self.fail(token, "',' or ')'")

    def statements(self, group):
        while True:
            self.skip_newlines()
            token = self.take()
            if token[0] == "}":
                return
            if token[0] != "word":
                self.fail(token, "an attribute, a group or '}'")
            name, line = token[1], token[2]
            token = self.take()

            # Simple attribute, ended by ';' or by the end of its line
            if token[0] == ":":
                value = self.value()
                end = self.take()
                if end[0] not in (";", "newline"):
                    raise WindowError("%s line %d: %r after the value of %s" % (self.path, end[2], end[1], name))
                group.simple.append((name, value, line))
                continue

            if token[0] != "(":
                self.fail(token, "':' or '(' after %s" % name)
            args = self.arguments()
            end = self.take()
            if end[0] == "{":
                child = Group(name, args, line)
                self.statements(child)
                group.groups.append(child)
            elif end[0] in (";", "newline"):
                group.complex.append((name, args, line))
            else:
                self.fail(end, "'{' or ';' after %s(...)" % name)

    def library(self):
        self.skip_newlines()
        token = self.take()
        if token[:2] != ("word", "library"):
            self.fail(token, "library")
        if self.take()[0] != "(":
            self.fail(self.tokens[self.index - 1], "'('")
        args = self.arguments()
        if self.take()[0] != "{":
            self.fail(self.tokens[self.index - 1], "'{'")
        library = Group("library", args, token[2])
        self.statements(library)
        self.skip_newlines()
        if self.peek()[0] != "end":
            self.fail(self.peek(), "the end of file after the library")
        return library


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise WindowError("cannot read %s: %s" % (path, error.strerror))
    return Parser(text, os.path.basename(path)).library()


# ============================================================================
# Tables
# ============================================================================

def numbers(args, where):
    result = []
    for arg in args:
        for field in arg.split(","):
            field = field.strip()
            try:
                result.append(float(field))
            except ValueError:
                raise WindowError("%s: %r is not a number" % (where, field))
    return result


def segment(index, value):
    """Points either side of value; past the ends the outer pair, as the timer extends them."""
    position = 1
    while position < len(index) - 1 and value > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    return position - 1, position, (value - low) / (high - low)


class Table:
    def __init__(self, axes, values, where):
        self.axes = axes
        self.values = values
        self.where = where

    def lookup(self, load, transition):
        points = {}
        outside = []
        for variable, index in self.axes:
            point = load if variable in LOAD_VARIABLES else transition
            if point is None:
                point = index[0]
            if point < index[0] or point > index[-1]:
                outside.append(variable)
            points[variable] = point
        if not self.axes:
            return self.values[0][0], points, outside
        if len(self.axes) == 1:
            low, high, fraction = segment(self.axes[0][1], points[self.axes[0][0]])
            row = self.values[0]
            return row[low] + (row[high] - row[low]) * fraction, points, outside
        row_low, row_high, row_fraction = segment(self.axes[0][1], points[self.axes[0][0]])
        column_low, column_high, column_fraction = segment(self.axes[1][1], points[self.axes[1][0]])
        corners = self.values
        low = corners[row_low][column_low] + (corners[row_low][column_high]
                                              - corners[row_low][column_low]) * column_fraction
        high = corners[row_high][column_low] + (corners[row_high][column_high]
                                                - corners[row_high][column_low]) * column_fraction
        return low + (high - low) * row_fraction, points, outside


def read_templates(library, where):
    templates = {}
    for group in library.children("lu_table_template"):
        if len(group.args) != 1:
            raise WindowError("%s line %d: lu_table_template needs one name" % (where, group.line))
        name = group.args[0]
        inner = "%s template %s" % (where, name)
        template = {}
        for axis in (1, 2, 3):
            variable = group.attribute("variable_%d" % axis, inner, required=False)
            index = group.complex_attribute("index_%d" % axis, inner)
            if variable is None and index is not None:
                raise WindowError("%s: index_%d without variable_%d" % (inner, axis, axis))
            if variable is not None:
                template[axis] = (variable, index)
        templates[name] = template
    return templates


def read_table(timing, kind, templates, scales, where):
    found = timing.children(kind)
    if not found:
        raise WindowError("%s: no %s table" % (where, kind))
    if len(found) > 1:
        raise WindowError("%s: %d %s tables" % (where, len(found), kind))
    group = found[0]
    where = "%s %s" % (where, kind)
    if len(group.args) != 1:
        raise WindowError("%s: the table needs one template name" % where)
    values = group.complex_attribute("values", where)
    if values is None:
        raise WindowError("%s: no values" % where)
    rows = [numbers([row], where + " values") for row in values]
    rows = [[value * scales["time"] for value in row] for row in rows]

    name = group.args[0]
    if name == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise WindowError("%s: scalar table with more than one value" % where)
        return Table([], rows, where)
    if name not in templates:
        raise WindowError("%s: unknown template %s" % (where, name))

    # Axes of the template, each index overridden by the table's own
    axes = []
    for axis, (variable, template_index) in sorted(templates[name].items()):
        own = group.complex_attribute("index_%d" % axis, where)
        index = own if own is not None else template_index
        if index is None:
            raise WindowError("%s: no index_%d" % (where, axis))
        index = numbers(index, "%s index_%d" % (where, axis))
        if variable in LOAD_VARIABLES:
            index = [value * scales["load"] for value in index]
        elif variable in TRANSITION_VARIABLES:
            index = [value * scales["time"] for value in index]
        else:
            raise WindowError("%s: axis %s is neither load nor input transition" % (where, variable))
        if len(index) < 2 or any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise WindowError("%s: index_%d is not rising with at least two points" % (where, axis))
        axes.append((variable, index))
    for axis in range(len(axes) + 1, 4):
        if group.complex_attribute("index_%d" % axis, where) is not None:
            raise WindowError("%s: index_%d beyond the axes of template %s" % (where, axis, name))

    if len(axes) == 1:
        shape_ok = len(rows) == 1 and len(rows[0]) == len(axes[0][1])
    elif len(axes) == 2:
        shape_ok = len(rows) == len(axes[0][1]) and all(len(row) == len(axes[1][1]) for row in rows)
    else:
        raise WindowError("%s: %d axes, only one or two are read" % (where, len(axes)))
    if not shape_ok:
        raise WindowError("%s: %d values do not fit the index" % (where, sum(len(row) for row in rows)))
    return Table(axes, rows, where)


# ============================================================================
# Views
# ============================================================================

def library_scales(library, where):
    time_unit = library.attribute("time_unit", where)
    if time_unit.lower() not in TIME_UNITS:
        raise WindowError("%s: time_unit %s is not read" % (where, time_unit))
    load_unit = library.complex_attribute("capacitive_load_unit", where)
    if load_unit is None:
        raise WindowError("%s: no capacitive_load_unit" % where)
    if len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS:
        raise WindowError("%s: capacitive_load_unit (%s) is not read" % (where, ",".join(load_unit)))
    size = numbers(load_unit[:1], where + " capacitive_load_unit")[0]
    return {"time": TIME_UNITS[time_unit.lower()], "load": size * LOAD_UNITS[load_unit[1].lower()]}


def view_pins(cell, where):
    pins = {}

    def add(group):
        for name in group.args:
            if name in pins:
                raise WindowError("%s: pin %s is given twice" % (where, name))
            pins[name] = group

    for group in cell.groups:
        if group.kind == "pin":
            add(group)
        elif group.kind == "bus":
            for pin in group.children("pin"):
                add(pin)
    return pins


def arc(pins, name, clock, timing_type, where):
    if name not in pins:
        raise WindowError("%s: no pin %s" % (where, name))
    pin = pins[name]
    inner = "%s pin %s" % (where, name)
    direction = pin.attribute("direction", inner)
    if direction != "output":
        raise WindowError("%s: direction %s, expected output" % (inner, direction))
    found = []
    for timing in pin.children("timing"):
        related = timing.attribute("related_pin", inner + " timing", required=False) or ""
        kind = timing.attribute("timing_type", inner + " timing", required=False) or "combinational"
        if clock in related.split() and kind == timing_type:
            found.append(timing)
    if not found:
        raise WindowError("%s: %s has no %s arc from %s" % (where, name, timing_type, clock))
    if len(found) > 1:
        raise WindowError("%s: %s has %d %s arcs from %s" % (where, name, len(found), timing_type, clock))
    return pin, found[0], inner


def read_view(folder, mode, clock, corner, arguments):
    stem = "%s_%s_%s" % (CELL, mode, corner)
    path = os.path.join(folder, stem + ".lib")
    where = stem + ".lib"
    if not os.path.isfile(path):
        raise WindowError("missing view %s" % path)
    library = read_liberty(path)
    if library.args != [stem]:
        raise WindowError("%s: library %s, expected %s" % (where, " ".join(library.args), stem))
    scales = library_scales(library, where)
    templates = read_templates(library, where)
    cells = [cell for cell in library.children("cell") if cell.args == [CELL]]
    if len(cells) != 1:
        raise WindowError("%s: %d cells %s" % (where, len(cells), CELL))
    pins = view_pins(cells[0], where)

    extra = sorted(name for name in pins if name.startswith("vid_") and name not in VID_PINS)
    if extra:
        raise WindowError("%s: vid_* pins beyond the interface: %s" % (where, ", ".join(extra)))

    notes = {"transitions": set(), "outside": set()}

    def delays(name, timing_type):
        pin, timing, inner = arc(pins, name, clock, timing_type, where)
        # The index is the total net load, and the pin's capacitance in the view is
        # the block's own wiring, so it is added to the external load as a chip-level
        # timer adds it.
        capacitance = numbers([pin.attribute("capacitance", inner)], inner + " capacitance")[0]
        load = arguments.load + capacitance * scales["load"]
        result = {}
        for transition in ("rise", "fall"):
            table = read_table(timing, "cell_" + transition, templates, scales, "%s %s arc" % (inner, timing_type))
            delay, points, outside = table.lookup(load, arguments.transition)
            for variable, point in points.items():
                if variable in TRANSITION_VARIABLES:
                    notes["transitions"].add(round(point, 6))
            notes["outside"].update((name, variable) for variable in outside)
            result[transition] = delay
        return timing, result

    forwarded, clk_fwd = delays("clk_fwd", "combinational")
    sense = forwarded.attribute("timing_sense", where + " pin clk_fwd timing")
    if sense != "positive_unate":
        raise WindowError("%s: clk_fwd arc from %s is %s, expected positive_unate" % (where, clock, sense))
    vid = []
    for name in VID_PINS:
        _, result = delays(name, "rising_edge")
        vid.extend((delay, name, transition) for transition, delay in result.items())
    return {"clk_fwd": clk_fwd, "vid": vid, "notes": notes}


# ============================================================================
# Budgets
# ============================================================================

def mode_budget(limits, mode, clock, path):
    timing = limits.get("timing", {})
    periods = [entry["period_ns"] for entry in timing.get("clock", [])
               if clock in entry.get("name", []) and mode in entry.get("modes", []) and "period_ns" in entry]
    if len(periods) != 1:
        raise WindowError("%s: %d periods of %s in the %s mode" % (path, len(periods), clock, mode))
    outputs = [entry["output_ns"] for entry in timing.get("port", [])
               if "vid_*" in entry.get("name", []) and mode in entry.get("modes", []) and "output_ns" in entry]
    if len(outputs) != 1 or len(outputs[0]) != 2:
        raise WindowError("%s: %d output delays of vid_* in the %s mode" % (path, len(outputs), mode))
    output_min, output_max = outputs[0]
    return {"period": periods[0], "output_min": output_min, "output_max": output_max,
            "early": -output_min, "late": periods[0] - output_max}


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise WindowError("cannot read %s: %s" % (path, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise WindowError("%s: %s" % (path, error))


# ============================================================================
# Table
# ============================================================================

HEADER = (
    ("Mode", ""), ("Corner", ""), ("``clk_fwd``", "rise (ns)"), ("``clk_fwd``", "fall (ns)"),
    ("``vid_*`` (ns)", ""), ("``vid_*`` after", "``clk_fwd`` (ns)"), ("Budget (ns)", ""),
    ("Late margin", "(ns)"), ("Early margin", "(ns)"), ("Result", ""))


def rst_table(rows):
    titles = list(zip(*HEADER))
    widths = [max(len(text) for text in column) for column in zip(*titles, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip()

    header = [line(cells) for cells in titles]
    return "\n".join([rule] + header + [rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="East output window after clk_fwd, from the Liberty views")
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--load", type=float, default=0.020, help="external load on every pin (pF)")
    parser.add_argument("--transition", type=float, help="input transition (ns), default the smallest index")
    parser.add_argument("--limits", default="signoff/mannar_dif.limits.toml")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        limits = read_limits(arguments.limits)
        rows = []
        verdicts = []
        transitions = set()
        outside = set()
        for mode, clock in MODES:
            budget = mode_budget(limits, mode, clock, arguments.limits)
            for corner, corner_name in CORNERS:
                view = read_view(arguments.views, mode, clock, corner, arguments)
                transitions |= view["notes"]["transitions"]
                outside |= view["notes"]["outside"]
                rise = view["clk_fwd"]["rise"]
                first = min(view["vid"])
                last = max(view["vid"])
                earliest = first[0] - rise
                latest = last[0] - rise
                late_margin = budget["late"] - latest
                early_margin = earliest - budget["early"]
                failed = late_margin < 0 or early_margin < 0
                rows.append([
                    mode, corner_name, "%.3f" % rise, "%.3f" % view["clk_fwd"]["fall"],
                    "%.3f to %.3f" % (first[0], last[0]), "%.3f to %.3f" % (earliest, latest),
                    "%.3f to %.3f" % (budget["early"], budget["late"]),
                    "%.3f" % late_margin, "%.3f" % early_margin, "FAIL" if failed else "pass"])
                if late_margin < 0:
                    verdicts.append("FAIL %s %s: %s %s settles %.3f ns after clk_fwd, budget %.3f ns"
                                    % (mode, corner, last[1], last[2], latest, budget["late"]))
                if early_margin < 0:
                    verdicts.append("FAIL %s %s: %s %s changes %.3f ns after clk_fwd, budget %.3f ns"
                                    % (mode, corner, first[1], first[2], earliest, budget["early"]))
                if not failed:
                    verdicts.append("PASS %s %s: %.3f to %.3f ns after clk_fwd, budget %.3f to %.3f ns"
                                    % (mode, corner, earliest, latest, budget["early"], budget["late"]))
    except WindowError as error:
        print("FAIL east-window: %s" % error)
        return 1

    if transitions and arguments.transition is not None:
        transition_note = "Input transition %.3f ns on the tables that have that axis" % arguments.transition
    elif transitions:
        transition_note = "Input transition at the smallest index of each table that has that axis (%s ns)" % (
            ", ".join("%.3f" % value for value in sorted(transitions)))
    else:
        transition_note = "No arc has an input-transition axis"
    notes = ["Load %.3f pF on every pin, added to the pin's own capacitance in the view" % arguments.load,
             transition_note]
    # The timer extends a table linearly past its ends, and so does the lookup here
    for variable in sorted({variable for _, variable in outside}):
        count = len({name for name, axis in outside if axis == variable})
        notes.append("Extended past the end of the %s index on %d pins in some views" % (variable, count))

    text = ".. Generated by scripts/handoff/east_window.py from the views in %s. Do not edit.\n" % arguments.views
    text += "".join(".. %s.\n" % note for note in notes) + "\n" + rst_table(rows)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print(text)
    print("\n".join(verdicts))
    failed = any(verdict.startswith("FAIL") for verdict in verdicts)
    print("%s east-window: %d views, %s" % ("FAIL" if failed else "PASS", len(rows),
                                            "a window breaks its budget" if failed else "every window in budget"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
