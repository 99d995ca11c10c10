#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# register_activity.py : register power and load activity table
# ------------------------------------------------------------------------------

import argparse
import bisect
import re
import sys
from array import array

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP_CELL = re.compile(r"^sg13g2_s?df")
FLOP_NAME = re.compile(r"^(?P<base>[^$]+?)(?P<index>(?:\[\d+\])*)\$_(?P<kind>[A-Z]+)_\w*$")
SOLVER_PREFIX = "u_solver."
ACLK_PREFIXES = ("u_regs.", "u_rst_axi.")


class InputError(Exception):
    pass


# ------------------------------------------------------------------ power table

class Register:
    def __init__(self, name):
        self.name = name
        self.domain = "solver" if name.startswith(SOLVER_PREFIX) else "always-on"
        self.clock = "aclk" if name.startswith(ACLK_PREFIXES) else "clk"
        self.flops = 0
        self.power_w = 0.0
        self.bits = []
        self.kinds = set()

    def load_enable(self):
        # Synthesis names a flop with a load enable $_DFFE_ or $_SDFFE_, and
        # one that loads every cycle $_DFF_ or $_SDFF_.
        enabled = {kind.endswith("E") for kind in self.kinds}
        if enabled == {True}:
            return "yes"
        if enabled == {False}:
            return "no"
        return "mixed"


def read_power_table(path):
    registers = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the power table: {error}")

    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                total = float(fields[5])
                for value in fields[2:5]:
                    float(value)
            except ValueError:
                raise InputError(f"{path}:{number}: power is not a number")
            if not FLOP_CELL.match(fields[1]):
                continue

            match = FLOP_NAME.match(fields[0])
            if not match:
                raise InputError(f"{path}:{number}: flop {fields[0]} has no register name")
            name = match.group("base")
            indexes = [int(i) for i in re.findall(r"\d+", match.group("index"))]
            register = registers.setdefault(name, Register(name))
            register.flops += 1
            register.power_w += total
            register.bits.append(indexes)
            register.kinds.add(match.group("kind"))

    if not registers:
        raise InputError(f"{path}: no flop instances")
    return registers


# ------------------------------------------------------------------ value dump

class Variable:
    def __init__(self, width, msb, lsb):
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def position(self, bit):
        # Character position of a bit in a full-width value string
        if self.msb >= self.lsb:
            if not self.lsb <= bit <= self.msb:
                return None
            return self.msb - bit
        if not self.msb <= bit <= self.lsb:
            return None
        return bit - self.msb


def read_header(handle, path, scope):
    variables = {}
    stack = []
    for number, line in enumerate(handle, start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$enddefinitions":
            return variables, number
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            if words[-1] != "$end" or len(words) not in (6, 7):
                raise InputError(f"{path}:{number}: unparsed variable line")
            full = ".".join(stack + [words[4]])
            if not full.startswith(scope + "."):
                continue
            width = int(words[2])
            msb, lsb = width - 1, 0
            if len(words) == 7:
                bounds = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", words[5])
                if not bounds:
                    raise InputError(f"{path}:{number}: unparsed range {words[5]}")
                msb, lsb = int(bounds.group(1)), int(bounds.group(2))
            variables[full[len(scope) + 1:]] = (words[3], Variable(width, msb, lsb))
    raise InputError(f"{path}: no end of definitions")


def bit_source(variables, register, indexes):
    # Unpacked elements are separate variables. A one-element array is
    # dumped without its index, so an all-zero index also matches the name alone.
    if indexes:
        element = register.name + "".join(f"[{i}]" for i in indexes[:-1])
        bit = indexes[-1]
        candidates = [element]
        if all(i == 0 for i in indexes[:-1]) and len(indexes) > 1:
            candidates.append(register.name)
    else:
        candidates = [register.name]
        bit = 0
    for name in candidates:
        if name in variables:
            code, variable = variables[name]
            position = variable.position(bit)
            if position is not None:
                return code, variable, position
    return None


def expand(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = "0" if value[0] == "1" else value[0]
    return fill * (width - len(value)) + value


class Dump:
    """Clock edges of one run with the cycles in which each register changed"""

    def __init__(self, path, scope, registers, clock, watched):
        self.path = path
        self.registers = registers
        self.edge_count = 0
        self.edge_times = array("q")
        self.watched_values = {name: array("b") for name in watched}
        self.changes = {name: array("i") for name in registers}

        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read the value dump: {error}")
        with handle:
            variables, line_number = read_header(handle, path, scope)
            self.map_registers(variables, clock, watched)
            self.read_changes(handle, line_number)

    def map_registers(self, variables, clock, watched):
        absent = []
        per_code = {}
        for name, register in self.registers.items():
            missing = 0
            for indexes in register.bits:
                source = bit_source(variables, register, indexes)
                if source is None:
                    missing += 1
                    continue
                code, variable, position = source
                entry = per_code.setdefault(code, {"width": variable.width, "registers": {}})
                entry["registers"].setdefault(name, []).append(position)
            if missing:
                absent.append(f"{name} ({missing} of {register.flops} flops)")
        if absent:
            raise InputError(f"{self.path}: registers of the power table absent from the dump: "
                             + ", ".join(absent))

        self.per_code = {}
        for code, entry in per_code.items():
            groups = []
            for name, positions in entry["registers"].items():
                whole = len(positions) == entry["width"]
                groups.append((name, None if whole else sorted(set(positions))))
            self.per_code[code] = (entry["width"], groups)

        for name in [clock] + list(watched):
            if name not in variables or variables[name][1].width != 1:
                raise InputError(f"{self.path}: no one-bit signal {name} in the dump")
        self.clock_code = variables[clock][0]
        self.watched_codes = {name: variables[name][0] for name in watched}

    def read_changes(self, handle, line_number):
        values = {}
        for code, (width, _) in self.per_code.items():
            values[code] = "x" * width
        scalars = {self.clock_code: "x"}
        for code in self.watched_codes.values():
            scalars[code] = "x"
        previous = dict(scalars)
        changed = set()
        pending = {}
        time = -1

        def settle():
            for code, value in pending.items():
                width, groups = self.per_code[code]
                old = values[code]
                if value == old:
                    continue
                for name, positions in groups:
                    if positions is None or any(old[p] != value[p] for p in positions):
                        changed.add(name)
                values[code] = value
            pending.clear()

            if previous[self.clock_code] == "0" and scalars[self.clock_code] == "1":
                edge = self.edge_count
                self.edge_count += 1
                self.edge_times.append(time)
                for name, code in self.watched_codes.items():
                    level = previous[code]
                    self.watched_values[name].append(1 if level == "1" else 0 if level == "0" else -1)
                for name in changed:
                    self.changes[name].append(edge)
                changed.clear()
            previous.update(scalars)

        for number, line in enumerate(handle, start=line_number + 1):
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                settle()
                try:
                    time = int(line[1:])
                except ValueError:
                    raise InputError(f"{self.path}:{number}: unparsed time {line.strip()}")
            elif head in "bB":
                try:
                    value, code = line[1:].split()
                except ValueError:
                    raise InputError(f"{self.path}:{number}: unparsed value line")
                if code in self.per_code:
                    pending[code] = expand(value.lower(), self.per_code[code][0])
                if code in scalars:
                    scalars[code] = value[-1].lower()
            elif head in "01xXzZ":
                code = line[1:].strip()
                if code in scalars:
                    scalars[code] = head.lower()
                if code in self.per_code:
                    pending[code] = head.lower() * self.per_code[code][0]
            elif head in "rRsS":
                continue
            elif head == "$":
                if not line.startswith(("$dumpvars", "$dumpon", "$dumpoff", "$dumpall", "$end", "$comment")):
                    raise InputError(f"{self.path}:{number}: unparsed line {line.strip()}")
            else:
                raise InputError(f"{self.path}:{number}: unparsed line {line.strip()}")
        settle()

    def count_between(self, name, first, last):
        # Cycles ending at edges first+1 to last
        edges = self.changes[name]
        return bisect.bisect_right(edges, last) - bisect.bisect_right(edges, first)


# ------------------------------------------------------------------ measures

def step_window(dump, step_signal):
    levels = dump.watched_values[step_signal]
    starts = [edge for edge in range(1, len(levels)) if levels[edge] == 1 and levels[edge - 1] == 0]
    if len(starts) < 3:
        raise InputError(f"{dump.path}: only {len(starts)} step starts ({step_signal} rising)")
    return starts


def selected_edges(dump, enable, resets, held_resets):
    # A cycle is taken when the enable is low in it, no reset is asserted in
    # it or at its closing edge, and no held reset falls at that edge. The
    # solver reset stays asserted through most of the solver-off time, so
    # only the edge at which it clears the solver registers is left out.
    low = dump.watched_values[enable]
    reset_levels = [dump.watched_values[name] for name in resets]
    held_levels = [dump.watched_values[name] for name in held_resets]
    edges = array("i")
    for edge in range(dump.edge_count - 1):
        if low[edge] != 0:
            continue
        if not all(level[edge] == 1 and level[edge + 1] == 1 for level in reset_levels):
            continue
        if any(level[edge] != 0 and level[edge + 1] == 0 for level in held_levels):
            continue
        edges.append(edge)
    if not edges:
        raise InputError(f"{dump.path}: no cycle with {enable} low outside reset")
    return edges


def count_in(edges, selected):
    count = 0
    for edge in edges:
        index = bisect.bisect_left(selected, edge)
        if index < len(selected) and selected[index] == edge:
            count += 1
    return count


def intervals(selected):
    spans = []
    start = previous = selected[0]
    for edge in selected[1:]:
        if edge != previous + 1:
            spans.append(previous - start + 1)
            start = edge
        previous = edge
    spans.append(previous - start + 1)
    return spans


def unit_of(name):
    parts = name.split(".")[:-1]
    if not parts:
        return "(top)"
    if parts[0] != "u_solver":
        return parts[0]
    unit = ["u_solver"]
    for part in parts[1:]:
        unit.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(unit)


# ------------------------------------------------------------------ output

def table_lines(rows, columns):
    widths = [max(len(str(row[i])) for row in rows + [columns]) for i in range(len(columns))]
    lines = []
    for row in [columns] + rows:
        cells = []
        for i, cell in enumerate(row):
            text = str(cell)
            cells.append(text.ljust(widths[i]) if i < 3 else text.rjust(widths[i]))
        lines.append("  ".join(cells).rstrip())
    return lines


def bin_label(value, bins):
    for limit, label in bins:
        if value <= limit:
            return label
    return bins[-1][1]


def distribution(rows, key, bins, total_flops):
    flops = {label: 0 for _, label in bins}
    registers = {label: 0 for _, label in bins}
    for row in rows:
        label = bin_label(key(row), bins)
        flops[label] += row["flops"]
        registers[label] += 1
    lines = []
    for _, label in bins:
        lines.append(f"#   {label:>10}  {registers[label]:4d} registers  {flops[label]:5d} flops"
                     f"  {100.0 * flops[label] / total_flops:5.1f} %")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Register power and load activity table")
    parser.add_argument("--power", required=True, help="instance power table (tab separated)")
    parser.add_argument("--workload", required=True, help="value dump of the workload run")
    parser.add_argument("--power-run", required=True, help="value dump of the power run")
    parser.add_argument("--out", required=True, help="table of registers")
    parser.add_argument("--units", help="table summed by unit")
    parser.add_argument("--scope", default="mullein_hil_tb.dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--step-signal", default="u_solver.u_seq.issuing")
    parser.add_argument("--enable", default="solver_clk_en")
    parser.add_argument("--resets", default="core_rst_n,axi_rst_n")
    parser.add_argument("--held-resets", default="solver_rst_n")
    args = parser.parse_args()
    resets = args.resets.split(",")
    held_resets = args.held_resets.split(",") if args.held_resets else []

    try:
        registers = read_power_table(args.power)
        workload = Dump(args.workload, args.scope, registers, args.clock, [args.step_signal])
        power_run = Dump(args.power_run, args.scope, registers, args.clock, [args.enable] + resets + held_resets)
    except InputError as error:
        print(f"REGISTER ACTIVITY FAIL: {error}", file=sys.stderr)
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print(f"REGISTER ACTIVITY FAIL: {error}", file=sys.stderr)
        return 1

    try:
        starts = step_window(workload, args.step_signal)
        off_edges = selected_edges(power_run, args.enable, resets, held_resets)
    except InputError as error:
        print(f"REGISTER ACTIVITY FAIL: {error}", file=sys.stderr)
        return 1
    first, last = starts[0], starts[-1]
    steps = len(starts) - 1
    window_cycles = last - first
    off_cycles = len(off_edges)
    off_spans = intervals(off_edges)

    # Register rows
    total_w = sum(register.power_w for register in registers.values())
    rows = []
    for name, register in registers.items():
        rows.append({
            "domain": register.domain,
            "clock": register.clock,
            "name": name,
            "flops": register.flops,
            "power_w": register.power_w,
            "per_step": workload.count_between(name, first, last) / steps,
            "per_1000": 1000.0 * count_in(power_run.changes[name], off_edges) / off_cycles,
            "enable": register.load_enable(),
        })
    domain_order = {"always-on": 0, "solver": 1}
    rows.sort(key=lambda row: (domain_order[row["domain"]], -row["power_w"], row["name"]))

    columns = ["domain", "clock", "register", "flops", "uW", "share %",
               "changes/step (workload)", "changes/1000 cycles (solver off)", "netlist load enable"]

    def formatted(row):
        return [row["domain"], row["clock"], row["name"], row["flops"], f"{row['power_w'] * 1e6:.1f}",
                f"{100.0 * row['power_w'] / total_w:.2f}", f"{row['per_step']:.2f}", f"{row['per_1000']:.2f}", row["enable"]]

    total_flops = sum(row["flops"] for row in rows)
    notes = [
        "# Generated by scripts/register_activity.py",
        f"# power table  {args.power}",
        f"# workload     {args.workload}",
        f"# power run    {args.power_run}",
        "# Power is the sign-off instance power of each register's flops (typical corner, workload activity).",
        "# Changes count the cycles in which any bit of the register changed value, a lower bound of its load",
        "# cycles, because a load of an equal value is not seen.",
        f"# Steps: {steps} step periods between the first and the last of {len(starts)} step starts"
        f" ({args.step_signal} rising), {window_cycles} clk cycles, {window_cycles / steps:.1f} cycles a step.",
        f"# Solver off: {off_cycles} clk cycles with {args.enable} low, outside {' and '.join(resets)} and"
        f" the edges at which {' or '.join(held_resets) or 'no held reset'} falls, in {len(off_spans)} intervals"
        f" (longest {max(off_spans)}).",
        "# Rates are per 1000 clk cycles for both clocks. A register without a netlist load enable loads every cycle.",
        "",
    ]
    lines = notes + table_lines([formatted(row) for row in rows], columns)

    # Totals by domain
    lines.append("")
    lines.append("# Totals by domain")
    for domain in ("always-on", "solver"):
        part = [row for row in rows if row["domain"] == domain]
        flops = sum(row["flops"] for row in part)
        power = sum(row["power_w"] for row in part)
        lines.append(f"#   {domain:10} {len(part):4d} registers  {flops:5d} flops  {power * 1e3:7.3f} mW")
    lines.append(f"#   {'all':10} {len(rows):4d} registers  {total_flops:5d} flops  {total_w * 1e3:7.3f} mW")

    # Distributions
    step_bins = [(0.0, "0"), (1.0, "<=1"), (6.0, "<=6"), (24.0, "<=24"), (48.0, "<=48"), (float("inf"), ">48")]
    off_bins = [(0.0, "0"), (1.0, "<=1"), (10.0, "<=10"), (100.0, "<=100"), (500.0, "<=500"),
                (float("inf"), ">500")]
    lines.append("")
    lines.append("# Flops by changes a step (workload)")
    lines += distribution(rows, lambda row: row["per_step"], step_bins, total_flops)
    lines.append("")
    lines.append("# Flops by changes per 1000 cycles (solver off)")
    lines += distribution(rows, lambda row: row["per_1000"], off_bins, total_flops)
    for domain in ("always-on", "solver"):
        part = [row for row in rows if row["domain"] == domain]
        part_flops = sum(row["flops"] for row in part)
        lines.append("")
        lines.append(f"# {domain} flops by changes a step (workload), share of the domain")
        lines += distribution(part, lambda row: row["per_step"], step_bins, part_flops)
        lines.append(f"# {domain} flops by changes per 1000 cycles (solver off), share of the domain")
        lines += distribution(part, lambda row: row["per_1000"], off_bins, part_flops)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if args.units:
        write_units(args, rows, registers, workload, power_run, first, last, steps, off_edges, total_w, notes)
    return 0


def write_units(args, rows, registers, workload, power_run, first, last, steps, off_edges, total_w, notes):
    units = {}
    for row in rows:
        unit = units.setdefault(unit_of(row["name"]), {"rows": [], "domain": row["domain"],
                                                      "clocks": set()})
        unit["rows"].append(row)
        unit["clocks"].add(row["clock"])

    off_set = set(off_edges)
    unit_rows = []
    for name, unit in units.items():
        flops = sum(row["flops"] for row in unit["rows"])
        power = sum(row["power_w"] for row in unit["rows"])
        step_edges = set()
        off_changes = set()
        for row in unit["rows"]:
            edges = workload.changes[row["name"]]
            low = bisect.bisect_right(edges, first)
            high = bisect.bisect_right(edges, last)
            step_edges.update(edges[low:high])
            off_changes.update(edge for edge in power_run.changes[row["name"]] if edge in off_set)
        weighted_step = sum(row["flops"] * row["per_step"] for row in unit["rows"]) / flops
        weighted_off = sum(row["flops"] * row["per_1000"] for row in unit["rows"]) / flops
        unit_rows.append({
            "domain": unit["domain"], "clock": ",".join(sorted(unit["clocks"])), "name": name,
            "registers": len(unit["rows"]), "flops": flops, "power_w": power,
            "any_step": len(step_edges) / steps, "mean_step": weighted_step,
            "any_off": 1000.0 * len(off_changes) / len(off_edges), "mean_off": weighted_off,
        })
    domain_order = {"always-on": 0, "solver": 1}
    unit_rows.sort(key=lambda row: (domain_order[row["domain"]], -row["power_w"], row["name"]))

    columns = ["domain", "clock", "unit", "registers", "flops", "uW", "share %",
               "any change/step", "flop-weighted changes/step",
               "any change/1000 off", "flop-weighted changes/1000 off"]
    table = [[row["domain"], row["clock"], row["name"], row["registers"], row["flops"],
              f"{row['power_w'] * 1e6:.1f}", f"{100.0 * row['power_w'] / total_w:.2f}",
              f"{row['any_step']:.2f}", f"{row['mean_step']:.2f}",
              f"{row['any_off']:.2f}", f"{row['mean_off']:.2f}"] for row in unit_rows]
    unit_notes = notes[:-1] + [
        "# A unit is the first instance of the path, below u_solver the next instance (generate scopes kept).",
        "# 'any change' counts the cycles in which any register of the unit changed. 'flop-weighted' is the",
        "# mean of the registers' change counts weighted by their flops, the share of clock pin activity",
        "# that a gate per register could remove.",
        "",
    ]
    lines = unit_notes + table_lines(table, columns)
    with open(args.units, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
