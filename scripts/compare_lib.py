#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_lib.py : timing models of two view folders, arc by arc
# ------------------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys
import traceback

DEFAULT_RUNS = ["func_slow", "func_typ", "func_fast", "solver_off_slow", "solver_off_typ", "solver_off_fast"]
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
INSERTION_TYPES = ("min_clock_tree_path", "max_clock_tree_path")

TOLERANCE_PS = 0.5
TOLERANCE_RELATIVE = 0.01
CAPACITANCE_TOLERANCE_PF = 0.0005
RANGE_MARGIN = 0.02

PIN_ATTRIBUTES = (("direction", "text"), ("capacitance", "capacitance"), ("max_capacitance", "capacitance"),
                  ("max_transition", "time"), ("same_signal", "text"))
AXIS_NAMES = {"input_net_transition": ("input", "ps"), "related_pin_transition": ("related", "ps"),
              "constrained_pin_transition": ("constrained", "ps"), "total_output_net_capacitance": ("load", "fF")}

# Groups that carry no timing. They are counted in the report and not
# compared.
IGNORED_GROUPS = {"cell": {"pg_pin", "leakage_power"}, "pin": {"internal_power"}}


class LibError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\n\f]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[{}();:,])
  | (?P<word>[^\s{}();:,"\\/]+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Group:
    __slots__ = ("kind", "names", "line", "attributes", "complex", "groups")

    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def label(self):
        return f"{self.kind}({', '.join(self.names)}) of line {self.line}"


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse(path):
    try:
        with open(path, encoding="utf-8") as channel:
            text = channel.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibError(f"cannot read {path}: {error}")

    stack = []
    newlines = [match.start() for match in re.finditer("\n", text)]

    def line_of(offset):
        return bisect.bisect_right(newlines, offset - 1) + 1

    def fail(offset, message):
        if offset >= len(text) and len(stack) > 1:
            message = f"end of file inside {stack[-1].label()}"
        raise LibError(f"{path}:{line_of(offset)}: {message}")

    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            fail(match.start(), f"unparsed text {match.group()!r}")
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start()))
    end = ("end", "end of file", len(text))
    tokens.extend([end] * 4)

    root = Group("file", [], 0)
    stack.append(root)
    position = 0
    while tokens[position] is not end:
        kind, value, offset = tokens[position]
        if (kind, value) == ("symbol", "}"):
            if len(stack) == 1:
                fail(offset, "'}' closes no group")
            stack.pop()
            position += 1
            continue
        if kind != "word":
            fail(offset, f"unparsed construct at {value!r}")
        name = value
        kind, value, offset = tokens[position + 1]

        # simple attribute
        if (kind, value) == ("symbol", ":"):
            value_kind, attribute, _ = tokens[position + 2]
            close_kind, close, _ = tokens[position + 3]
            if value_kind not in ("word", "string") or (close_kind, close) != ("symbol", ";"):
                fail(offset, f"unparsed attribute {name}")
            stack[-1].attributes[name] = unquote(attribute)
            position += 4
            continue

        if (kind, value) != ("symbol", "("):
            fail(offset, f"unparsed construct at {name} {value}")

        # arguments of a group or complex attribute
        values = []
        expect_value = True
        position += 2
        while True:
            kind, value, offset = tokens[position]
            if (kind, value) == ("symbol", ")") and (not values or not expect_value):
                break
            if expect_value and kind in ("word", "string"):
                values.append(unquote(value))
                expect_value = False
            elif not expect_value and (kind, value) == ("symbol", ","):
                expect_value = True
            else:
                fail(offset, f"unparsed argument list of {name} at {value!r}")
            position += 1
        position += 1

        kind, value, offset = tokens[position]
        if (kind, value) == ("symbol", ";"):
            stack[-1].complex.setdefault(name, []).append(values)
            position += 1
        elif (kind, value) == ("symbol", "{"):
            group = Group(name, values, line_of(offset))
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            fail(offset, f"unparsed construct after {name}(...) at {value!r}")

    if len(stack) > 1:
        fail(len(text), f"end of file inside {stack[-1].label()}")
    return root


# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

class Table:
    __slots__ = ("axes", "values")

    def __init__(self, axes, values):
        self.axes = axes
        self.values = values


class Arc:
    __slots__ = ("key", "tables")

    def __init__(self, key, tables):
        self.key = key
        self.tables = tables


class Pin:
    __slots__ = ("attributes", "arcs")

    def __init__(self, attributes):
        self.attributes = attributes
        self.arcs = {}


class Model:
    def __init__(self, path):
        self.path = path
        self.time_scale = None
        self.capacitance_scale = None
        self.templates = {}
        self.cells = {}
        self.ignored = {}


def unit_scale(text, units, what, where):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([A-Za-z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise LibError(f"{where}: unparsed {what} {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(text, where):
    result = []
    for item in text.split(","):
        try:
            result.append(float(item))
        except ValueError:
            raise LibError(f"{where}: {item.strip()!r} is not a number")
    return result


def read_table(group, model, where):
    if len(group.names) != 1:
        raise LibError(f"{where}: {group.kind} names no template")
    name = group.names[0]

    # Axes and values are kept in ps and pF, so that models written in
    # different units compare directly.
    axes = []
    if name != "scalar":
        template = model.templates.get(name)
        if template is None:
            raise LibError(f"{where}: {group.kind} uses the undefined template {name}")
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            index = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if variable is None:
                if index is not None:
                    raise LibError(f"{where}: index_{number} of {group.kind} has no variable")
                continue
            if index is None or len(index[-1]) != 1:
                raise LibError(f"{where}: no index_{number} for {group.kind}")
            if variable.endswith("transition"):
                scale = model.time_scale
            elif "capacitance" in variable:
                scale = model.capacitance_scale
            else:
                raise LibError(f"{where}: unsupported table variable {variable}")
            points = [point * scale for point in numbers(index[-1][0], where)]
            if any(later <= earlier for earlier, later in zip(points, points[1:])):
                raise LibError(f"{where}: index_{number} of {group.kind} does not ascend")
            axes.append((variable, points))
    if len(axes) > 2:
        raise LibError(f"{where}: three-dimensional {group.kind} tables are not supported")

    rows = group.complex.get("values")
    if rows is None or len(rows) != 1:
        raise LibError(f"{where}: {group.kind} needs exactly one values attribute")
    values = [[value * model.time_scale for value in numbers(row, where)] for row in rows[0]]
    if len(axes) == 0:
        fits = len(values) == 1 and len(values[0]) == 1
    elif len(axes) == 1:
        fits = len(values) == 1 and len(values[0]) == len(axes[0][1])
    else:
        fits = len(values) == len(axes[0][1]) and all(len(row) == len(axes[1][1]) for row in values)
    if not fits:
        raise LibError(f"{where}: values of {group.kind} do not fit its index")
    return Table(axes, values)


def read_arc(group, model, pin_name):
    where = f"{model.path}:{group.line}"
    attributes = group.attributes
    condition = " ".join(attributes[name] for name in ("when", "sdf_cond") if name in attributes)
    key = (" ".join(attributes.get("related_pin", "-").split()),
           attributes.get("timing_type", "combinational"),
           attributes.get("timing_sense", "-"),
           condition or "-")
    tables = {}
    for table in group.groups:
        if table.kind not in TABLES:
            raise LibError(f"{model.path}:{table.line}: unsupported group {table.kind} in a timing group of {pin_name}")
        if table.kind in tables:
            raise LibError(f"{model.path}:{table.line}: second {table.kind} in a timing group of {pin_name}")
        tables[table.kind] = read_table(table, model, f"{model.path}:{table.line}")
    if not tables:
        raise LibError(f"{where}: timing group of {pin_name} without a table")
    return Arc(key, tables)


def read_pin(group, model, inherited):
    where = f"{model.path}:{group.line}"
    if not group.names:
        raise LibError(f"{where}: pin without a name")
    attributes = {"direction": group.attributes.get("direction", inherited.get("direction", "-"))}
    for name, kind in PIN_ATTRIBUTES[1:]:
        value = group.attributes.get(name)
        if value is not None and kind == "capacitance":
            value = numbers(value, where)[0] * model.capacitance_scale
        elif value is not None and kind == "time":
            value = numbers(value, where)[0] * model.time_scale
        attributes[name] = value
    pin = Pin(attributes)
    for timing in group.groups:
        if timing.kind in IGNORED_GROUPS["pin"]:
            model.ignored[timing.kind] = model.ignored.get(timing.kind, 0) + 1
            continue
        if timing.kind != "timing":
            raise LibError(f"{model.path}:{timing.line}: unsupported group {timing.kind} in pin {group.names[0]}")
        arc = read_arc(timing, model, group.names[0])
        if arc.key in pin.arcs:
            raise LibError(f"{model.path}:{timing.line}: pin {group.names[0]} has a second timing group "
                           f"{describe(arc.key)}")
        pin.arcs[arc.key] = arc
    return pin


def read_cell(group, model):
    pins = {}

    def add(pin_group, inherited):
        pin = read_pin(pin_group, model, inherited)
        for name in pin_group.names:
            if name in pins:
                raise LibError(f"{model.path}:{pin_group.line}: second pin {name}")
            pins[name] = pin

    for member in group.groups:
        if member.kind == "pin":
            add(member, {})
        elif member.kind == "bus":
            for bit in member.groups:
                if bit.kind != "pin":
                    raise LibError(f"{model.path}:{bit.line}: unsupported group {bit.kind} in bus {member.names}")
                add(bit, member.attributes)
        elif member.kind in IGNORED_GROUPS["cell"]:
            model.ignored[member.kind] = model.ignored.get(member.kind, 0) + 1
        else:
            raise LibError(f"{model.path}:{member.line}: unsupported group {member.kind} in cell {group.names}")
    if not pins:
        raise LibError(f"{model.path}:{group.line}: cell {group.names[0]} has no pin")
    return pins


def read_model(path):
    root = parse(path)
    if len(root.groups) != 1 or root.groups[0].kind != "library" or root.attributes or root.complex:
        raise LibError(f"{path}: the file must hold exactly one library group")
    library = root.groups[0]
    model = Model(path)

    model.time_scale = unit_scale(library.attributes.get("time_unit", ""),
                                  {"ps": 1.0, "ns": 1e3, "us": 1e6}, "time_unit", path)
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit[-1]) != 2:
        raise LibError(f"{path}: no capacitive_load_unit")
    model.capacitance_scale = unit_scale("".join(load_unit[-1]), {"ff": 1e-3, "pf": 1.0}, "capacitive_load_unit", path)

    for group in library.groups:
        if group.kind == "lu_table_template" and group.names:
            model.templates[group.names[0]] = group
    for group in library.groups:
        if group.kind != "cell":
            continue
        if len(group.names) != 1:
            raise LibError(f"{path}:{group.line}: cell group without one name")
        if group.names[0] in model.cells:
            raise LibError(f"{path}:{group.line}: second cell {group.names[0]}")
        model.cells[group.names[0]] = read_cell(group, model)
    if not model.cells:
        raise LibError(f"{path}: no cell")
    return model


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def describe(key):
    related, timing_type, sense, condition = key
    text = f"{related} {timing_type}"
    if sense != "-":
        text += f" {sense}"
    if condition != "-":
        text += f" when {condition}"
    return text


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def value_at(table, point):
    if not table.axes:
        return table.values[0][0]
    if len(table.axes) == 1:
        variable, points = table.axes[0]
        return interpolate(points, table.values[0], point[variable])
    (variable_1, points_1), (variable_2, points_2) = table.axes
    column = [interpolate(points_2, row, point[variable_2]) for row in table.values]
    return interpolate(points_1, column, point[variable_1])


def grid(table):
    if not table.axes:
        yield {}, table.values[0][0]
    elif len(table.axes) == 1:
        variable, points = table.axes[0]
        for x, value in zip(points, table.values[0]):
            yield {variable: x}, value
    else:
        (variable_1, points_1), (variable_2, points_2) = table.axes
        for x1, row in zip(points_1, table.values):
            for x2, value in zip(points_2, row):
                yield {variable_1: x1, variable_2: x2}, value


def same_points(first, second):
    return len(first) == len(second) and all(abs(a - b) <= 1e-9 + 1e-6 * abs(a) for a, b in zip(first, second))


def over_tolerance(difference, reference):
    return abs(difference) > TOLERANCE_PS and abs(difference) > TOLERANCE_RELATIVE * abs(reference)


class ArcResult:
    def __init__(self):
        self.tables_only = []
        self.unmatched_axes = []
        self.disjoint = []
        self.regridded = False
        self.over = 0
        self.points = 0
        self.outside = 0
        self.worst = None

    def differs(self):
        return bool(self.tables_only or self.unmatched_axes or self.disjoint or self.over)

    def check(self, difference, reference_value, kind, point):
        self.points += 1
        if over_tolerance(difference, reference_value):
            self.over += 1
            if self.worst is None or abs(difference) > abs(self.worst[0]):
                self.worst = (difference, reference_value, kind, point)


def inside(table, point):
    for variable, points in table.axes:
        margin = RANGE_MARGIN * (points[-1] - points[0])
        if not points[0] - margin <= point[variable] <= points[-1] + margin:
            return False
    return True


# Where the index grids differ, each table is read at the other's points
# that lie within its own range, so that only the common range is compared.
# The load axis of an output starts at its own wire capacitance and ends at
# its maximum capacitance, and both move with the layout. Extrapolating
# beyond them gives differences that no chip load would see.
def compare_arc(reference, built):
    result = ArcResult()
    for kind in TABLES:
        if kind not in reference.tables and kind not in built.tables:
            continue
        if kind not in built.tables:
            result.tables_only.append(f"{kind} only in reference")
            continue
        if kind not in reference.tables:
            result.tables_only.append(f"{kind} only in built")
            continue
        reference_table = reference.tables[kind]
        built_table = built.tables[kind]
        if sorted(variable for variable, _ in reference_table.axes) != \
           sorted(variable for variable, _ in built_table.axes):
            result.unmatched_axes.append(kind)
            continue
        if [variable for variable, _ in reference_table.axes] == [variable for variable, _ in built_table.axes] and \
           all(same_points(first[1], second[1]) for first, second in zip(reference_table.axes, built_table.axes)):
            for (point, reference_value), (_, built_value) in zip(grid(reference_table), grid(built_table)):
                result.check(built_value - reference_value, reference_value, kind, point)
            continue
        result.regridded = True
        compared = result.points
        for point, reference_value in grid(reference_table):
            if inside(built_table, point):
                result.check(value_at(built_table, point) - reference_value, reference_value, kind, point)
            else:
                result.outside += 1
        for point, built_value in grid(built_table):
            if inside(reference_table, point):
                reference_value = value_at(reference_table, point)
                result.check(built_value - reference_value, reference_value, kind, point)
            else:
                result.outside += 1
        if result.points == compared:
            result.disjoint.append(kind)
    return result


class ModelResult:
    def __init__(self, run):
        self.run = run
        self.pins_both = 0
        self.pins_only = []
        self.pin_changes = []
        self.arcs_both = 0
        self.arcs_only = []
        self.arc_changes = []
        self.regridded = 0
        self.insertion = []
        self.ignored = {}


def insertion_rows(pin_name, reference_pin, built_pin):
    rows = []
    for timing_type in INSERTION_TYPES:
        for key in sorted(set(reference_pin.arcs if reference_pin else {}) | set(built_pin.arcs if built_pin else {})):
            if key[1] != timing_type:
                continue
            reference = reference_pin.arcs.get(key) if reference_pin else None
            built = built_pin.arcs.get(key) if built_pin else None
            for kind in ("cell_rise", "cell_fall"):
                values = []
                for arc in (reference, built):
                    table = arc.tables.get(kind) if arc else None
                    values.append(None if table is None else value_at(table, {variable: 0.0 for variable, _ in table.axes}))
                if values == [None, None]:
                    continue
                rows.append((pin_name, timing_type, kind, values[0], values[1]))
    return rows


def compare_models(run, reference, built):
    result = ModelResult(run)
    if set(reference.cells) != set(built.cells):
        raise LibError(f"cell names differ in {run}: reference {sorted(reference.cells)}, built {sorted(built.cells)}")
    for side, model in (("reference", reference), ("built", built)):
        for kind, count in model.ignored.items():
            result.ignored[f"{kind} ({side})"] = count

    for cell in sorted(reference.cells):
        reference_pins = reference.cells[cell]
        built_pins = built.cells[cell]
        for name in sorted(set(reference_pins) | set(built_pins)):
            reference_pin = reference_pins.get(name)
            built_pin = built_pins.get(name)
            result.insertion.extend(insertion_rows(name, reference_pin, built_pin))
            if built_pin is None:
                result.pins_only.append(("reference", name, reference_pin.attributes["direction"],
                                         len(reference_pin.arcs)))
                continue
            if reference_pin is None:
                result.pins_only.append(("built", name, built_pin.attributes["direction"], len(built_pin.arcs)))
                continue
            result.pins_both += 1

            # pin attributes
            for attribute, kind in PIN_ATTRIBUTES:
                first = reference_pin.attributes[attribute]
                second = built_pin.attributes[attribute]
                if kind == "text" or first is None or second is None:
                    if first != second:
                        result.pin_changes.append((name, attribute, first or "-", second or "-", "-"))
                    continue
                if kind == "capacitance":
                    tolerance = CAPACITANCE_TOLERANCE_PF
                    shown = [f"{first * 1000:.1f} fF", f"{second * 1000:.1f} fF"]
                else:
                    tolerance = TOLERANCE_PS
                    shown = [f"{first / 1000:.4f} ns", f"{second / 1000:.4f} ns"]
                if abs(second - first) > tolerance and abs(second - first) > TOLERANCE_RELATIVE * abs(first):
                    result.pin_changes.append((name, attribute, *shown, percent(second - first, first)))

            # timing arcs
            for key in sorted(set(reference_pin.arcs) | set(built_pin.arcs)):
                if key not in built_pin.arcs:
                    result.arcs_only.append(("reference", name, key))
                    continue
                if key not in reference_pin.arcs:
                    result.arcs_only.append(("built", name, key))
                    continue
                result.arcs_both += 1
                arc = compare_arc(reference_pin.arcs[key], built_pin.arcs[key])
                result.regridded += arc.regridded
                if arc.differs():
                    result.arc_changes.append((name, key, arc))
    result.arc_changes.sort(key=lambda change: -abs(change[2].worst[0]) if change[2].worst else 0.0)
    return result


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def fixed(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def describe_point(point):
    parts = []
    for variable, value in point.items():
        name, unit = AXIS_NAMES.get(variable, (variable, "ps" if variable.endswith("transition") else "fF"))
        parts.append(f"{name} {value * 1000 if unit == 'fF' else value:.0f} {unit}")
    return ", ".join(parts) or "-"


def percent(difference, reference):
    if reference == 0:
        return "-"
    return f"{100.0 * difference / abs(reference):+.1f}"


def columns(headers, rows, indent="  "):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [headers] + rows) for index in range(len(headers))]
    numeric = [any(re.search(r"[0-9]", row[index]) for row in rows) and
               all(re.fullmatch(r"[-+]?[0-9.]+|-", row[index]) for row in rows) for index in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(row, widths, numeric)]
        lines.append((indent + "  ".join(cells)).rstrip())
    return lines


def summary_rows(results):
    rows = []
    for result in results:
        largest = [change for change in result.arc_changes if change[2].worst]
        if largest:
            name, key, arc = largest[0]
            difference, reference_value, kind, _ = arc.worst
            where = f"{name} {describe(key)} {kind}"
            figures = [f"{difference:+.1f}", percent(difference, reference_value)]
        else:
            where = "-"
            figures = ["-", "-"]
        rows.append([result.run, result.pins_both, len(result.pins_only), len(result.pin_changes), result.arcs_both,
                     len(result.arcs_only), len(result.arc_changes)] + figures + [where])
    headers = ["model", "pins", "one side", "attr diff", "arcs", "one side", "arcs diff", "largest ps", "%", "at"]
    return columns(headers, rows, indent="")


def write_report(path, built_folder, reference_folder, results):
    lines = [
        f"Timing models of {built_folder} against {reference_folder}",
        "",
        f"A table value differs where built less reference exceeds both {TOLERANCE_PS} ps and "
        f"{100 * TOLERANCE_RELATIVE:.0f}% of the reference.",
        f"Capacitance differs above {CAPACITANCE_TOLERANCE_PF * 1000:.1f} fF and "
        f"{100 * TOLERANCE_RELATIVE:.0f}%. Differences are built less reference.",
        "Tables on different index grids are read at each other's points within their common range.",
        "The over column counts the points beyond tolerance of all points compared in the arc.",
        "Clock insertion is read from the clock tree path arcs at zero input transition.",
        "",
    ]
    lines += summary_rows(results)

    for result in results:
        title = f"Model {result.run}"
        lines += ["", "", title, "=" * len(title), ""]
        lines.append(f"{result.pins_both} pins and {result.arcs_both} arcs in both models, "
                     f"{result.regridded} of these arcs on different index grids.")
        if result.ignored:
            lines.append("Not compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(result.ignored.items()))
                         + " groups.")

        lines += ["", "Pins only in one model", ""]
        if result.pins_only:
            lines += columns(["model", "pin", "direction", "arcs"],
                             [[side, name, direction, count] for side, name, direction, count in result.pins_only])
        else:
            lines.append("  none")

        lines += ["", "Pin attributes that differ", ""]
        if result.pin_changes:
            lines += columns(["pin", "attribute", "reference", "built", "%"], result.pin_changes)
        else:
            lines.append("  none")

        lines += ["", "Arcs only in one model", ""]
        if result.arcs_only:
            lines += columns(["model", "pin", "related", "type", "sense", "condition"],
                             [[side, name, *key] for side, name, key in result.arcs_only])
        else:
            lines.append("  none")

        lines += ["", "Arcs that differ, largest difference first", ""]
        if result.arc_changes:
            rows = []
            for name, key, arc in result.arc_changes:
                if arc.worst:
                    difference, reference_value, kind, point = arc.worst
                    figures = [kind, describe_point(point), f"{arc.over}/{arc.points}",
                               f"{reference_value / 1000:.4f}", f"{difference:+.1f}",
                               percent(difference, reference_value)]
                else:
                    figures = ["-", "-", f"0/{arc.points}", "-", "-", "-"]
                notes = arc.tables_only + [f"{kind} index variables differ" for kind in arc.unmatched_axes] + \
                    [f"{kind} ranges do not overlap" for kind in arc.disjoint]
                if arc.outside:
                    notes.append(f"{arc.outside} points outside the common range")
                rows.append([name, *key, *figures, ", ".join(notes) or "-"])
            lines += columns(["pin", "related", "type", "sense", "condition", "table", "at", "over", "ref ns",
                              "diff ps", "%", "note"], rows)
        else:
            lines.append("  none")

        lines += ["", "Clock insertion", ""]
        if result.insertion:
            rows = []
            for name, timing_type, kind, first, second in result.insertion:
                difference = None if first is None or second is None else second - first
                rows.append([name, timing_type, kind, fixed(None if first is None else first / 1000, 4),
                             fixed(None if second is None else second / 1000, 4),
                             "-" if difference is None else f"{difference:+.1f}",
                             "-" if difference is None else percent(difference, first)])
            lines += columns(["clock", "type", "table", "ref ns", "built ns", "diff ps", "%"], rows)
        else:
            lines.append("  The models carry no clock tree path arcs.")

    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path + ".new", "w", encoding="utf-8") as channel:
        channel.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the timing models of two view folders.")
    parser.add_argument("built", help="folder of the built models")
    parser.add_argument("reference", help="folder of the reference models")
    parser.add_argument("report", help="text report to write")
    parser.add_argument("--top", default="mullein_hil")
    parser.add_argument("--runs", nargs="+", default=DEFAULT_RUNS, help="mode_corner names of the models")
    arguments = parser.parse_args()

    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    # every file first
    pairs = []
    for run in arguments.runs:
        name = f"{arguments.top}_{run}.lib"
        pair = (run, os.path.join(arguments.reference, name), os.path.join(arguments.built, name))
        for path in pair[1:]:
            if not os.path.isfile(path):
                raise LibError(f"missing file {path}")
        pairs.append(pair)

    results = []
    for run, reference_path, built_path in pairs:
        results.append(compare_models(run, read_model(reference_path), read_model(built_path)))

    write_report(arguments.report, arguments.built, arguments.reference, results)
    print("\n".join(summary_rows(results)))
    print(f"LIB COMPARE DONE ({len(results)} models, report {arguments.report})")


if __name__ == "__main__":
    try:
        main()
    except LibError as error:
        print(f"LIB COMPARE FAIL ({error})")
        sys.exit(1)
    except Exception as error:
        # A crash is not a result, so it exits 2 like any check that could
        # not run.
        traceback.print_exc()
        print(f"LIB COMPARE FAIL (internal error: {error!r})")
        sys.exit(2)
