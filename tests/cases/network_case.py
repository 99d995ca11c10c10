#!/usr/bin/env python3
# ============================================================================
# network_case.py    Network case generator for the solver model
# ============================================================================

import argparse
import math
import os
import sys

import numpy as np

ROWS = 24
ELEMENTS = 18
PROBES = 6
HUB_SOURCES = 4
FULL_SCALE = 2 ** 23
COEFFICIENT_MAX = 2 ** 15 - 1
REFERENCE_FRACTION = 8


# ---------------------------------------------------------------- description

def read_description(path):
    case = {"elements": {}, "resistors": [], "sources": {}, "pwm": [], "probes": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword, fields = words[0], words[1:]
            if keyword == "timestep":
                case["cycles"] = int(fields[0])
                case["clock"] = float(fields[1])
            elif keyword == "steps":
                case["steps"] = int(fields[0])
            elif keyword == "element":
                index = int(fields[0])
                case["elements"][index] = {
                    "name": fields[1], "kind": fields[2], "nodes": (fields[3], fields[4]),
                    "values": [float(value) for value in fields[5:]]}
            elif keyword == "resistor":
                case["resistors"].append({
                    "name": fields[0], "nodes": (fields[1], fields[2]),
                    "ohm": float(fields[3]), "source": int(fields[4].lstrip("u"))})
            elif keyword == "source":
                case["sources"][int(fields[0].lstrip("u"))] = (fields[1], [float(value) for value in fields[2:]])
            elif keyword == "pwm":
                case["pwm"].append({
                    "upper": int(fields[0]), "lower": int(fields[1]), "index": float(fields[2]),
                    "hertz": float(fields[3]), "degrees": float(fields[4]), "carrier": float(fields[5])})
            elif keyword == "probe":
                case["probes"][int(fields[0])] = (fields[1], fields[2:])
            else:
                sys.exit(f"{path}:{number}: unknown keyword {keyword}")
    if len(case["elements"]) > ELEMENTS or max(case["elements"]) >= ELEMENTS:
        sys.exit(f"{path}: more than {ELEMENTS} elements")
    if sorted(case["probes"]) != list(range(PROBES)):
        sys.exit(f"{path}: probes 0 to {PROBES - 1} must all be given")
    if sorted(case["sources"]) != list(range(HUB_SOURCES)):
        sys.exit(f"{path}: sources u0 to u{HUB_SOURCES - 1} must all be given")
    return case


# ---------------------------------------------------------------- network

def build_network(case, timestep):
    node_names = []
    for item in list(case["elements"].values()) + case["resistors"]:
        for node in item["nodes"]:
            if node != "0" and node not in node_names:
                node_names.append(node)
    index = {name: position for position, name in enumerate(node_names)}
    count = len(node_names)

    conductance = np.zeros((count, count))
    history_input = np.zeros((count, ELEMENTS))
    source_input = np.zeros((count, PROBES))
    element_conductance = np.zeros(ELEMENTS)
    alpha = np.zeros((ELEMENTS, 2))
    beta = np.zeros((ELEMENTS, 2))

    def incidence(node_plus, node_minus):
        vector = np.zeros(count)
        if node_plus != "0":
            vector[index[node_plus]] += 1.0
        if node_minus != "0":
            vector[index[node_minus]] -= 1.0
        return vector

    # trapezoidal companions, current i = G v + h from node+ to node-
    for element, item in case["elements"].items():
        kind = item["kind"]
        if kind == "inductor":
            value = timestep / (2.0 * item["values"][0])
            alpha[element] = [2.0 * value, 2.0 * value]
            beta[element] = [1.0, 1.0]
        elif kind == "capacitor":
            value = 2.0 * item["values"][0] / timestep
            alpha[element] = [-2.0 * value, -2.0 * value]
            beta[element] = [-1.0, -1.0]
        elif kind == "switch":
            value, damping = item["values"]
            alpha[element] = [-2.0 * (1.0 - damping) * value, 2.0 * (1.0 - damping) * value]
            beta[element] = [2.0 * damping - 1.0, 1.0]
        else:
            sys.exit(f"unknown element kind {kind}")
        vector = incidence(*item["nodes"])
        element_conductance[element] = value
        conductance += value * np.outer(vector, vector)
        history_input[:, element] = -vector

    for item in case["resistors"]:
        vector = incidence(*item["nodes"])
        conductance += np.outer(vector, vector) / item["ohm"]
        source_input[:, item["source"]] += vector / item["ohm"]

    solution = np.linalg.inv(conductance) @ np.hstack([history_input, source_input])
    matrix = np.zeros((ROWS, ROWS))
    for element, item in case["elements"].items():
        matrix[element] = incidence(*item["nodes"]) @ solution

    names = {item["name"]: element for element, item in case["elements"].items()}
    for probe, (kind, fields) in case["probes"].items():
        row = ELEMENTS + probe
        if kind == "current":
            element = names[fields[0]]
            matrix[row] = element_conductance[element] * matrix[element]
            matrix[row, element] += 1.0
        elif kind == "voltage":
            matrix[row] = incidence(fields[0], fields[1]) @ solution
        else:
            sys.exit(f"unknown probe kind {kind}")
    return matrix, alpha, beta


# ---------------------------------------------------------------- stimulus

def build_stimulus(case, timestep):
    steps = case["steps"]
    time = np.arange(steps) * timestep
    sources = np.zeros((steps, HUB_SOURCES))
    for source, (shape, values) in case["sources"].items():
        if shape == "ramp":
            sources[:, source] = values[0] * np.minimum(1.0, np.arange(steps) / values[1])
        elif shape == "sine":
            sources[:, source] = values[0] * np.sin(2.0 * math.pi * values[1] * time + math.radians(values[2]))
        else:
            sys.exit(f"unknown source shape {shape}")

    states = np.zeros((steps, ELEMENTS), dtype=int)
    for leg in case["pwm"]:
        carrier = 4.0 * np.abs((time * leg["carrier"]) % 1.0 - 0.5) - 1.0
        reference = leg["index"] * np.sin(2.0 * math.pi * leg["hertz"] * time + math.radians(leg["degrees"]))
        upper = (reference > carrier).astype(int)
        states[:, leg["upper"]] = upper
        states[:, leg["lower"]] = 1 - upper
    return sources, states


def simulate(matrix, alpha, beta, sources, states):
    steps = len(sources)
    history = np.zeros(ELEMENTS)
    results = np.zeros((steps, ROWS))
    histories = np.zeros((steps, ELEMENTS))
    rows = np.arange(ELEMENTS)
    for step in range(steps):
        vector = np.concatenate([history, sources[step], np.zeros(2)])
        results[step] = matrix @ vector
        histories[step] = history
        state = states[step]
        history = alpha[rows, state] * results[step, :ELEMENTS] + beta[rows, state] * history
    return results, histories


# ---------------------------------------------------------------- formats

def lsb_exponent(peak):
    # Power-of-two step that keeps the peak within half of the 24-bit range.
    if peak == 0.0:
        return 0
    return math.ceil(math.log2(2.0 * peak / FULL_SCALE))


def quantize(matrix, alpha, beta, results, histories, sources, states):
    column_exponent = np.zeros(ROWS, dtype=int)
    row_exponent = np.zeros(ROWS, dtype=int)
    for element in range(ELEMENTS):
        column_exponent[element] = lsb_exponent(np.abs(histories[:, element]).max())
    for source in range(HUB_SOURCES):
        column_exponent[ELEMENTS + source] = lsb_exponent(np.abs(sources[:, source]).max())
    for row in range(ROWS):
        row_exponent[row] = lsb_exponent(np.abs(results[:, row]).max())

    # coefficients in units of the row's step, scaled to 16 bits
    scaled = matrix * np.exp2(column_exponent[None, :] - row_exponent[:, None])
    row_scale = np.zeros(ROWS, dtype=int)
    coefficient = np.zeros((ROWS, ROWS), dtype=np.int64)
    for row in range(ROWS):
        peak = np.abs(scaled[row]).max()
        if peak == 0.0:
            continue
        row_scale[row] = min(31, math.floor(math.log2(COEFFICIENT_MAX / peak)))
        if row_scale[row] < 0:
            sys.exit(f"row {row} needs a negative scale")
        coefficient[row] = np.round(scaled[row] * 2.0 ** row_scale[row]).astype(np.int64)

    # element tables, beta exact at the chosen shift
    ratio = alpha * np.exp2(row_exponent[:ELEMENTS] - column_exponent[:ELEMENTS])[:, None]
    shift = np.zeros(ELEMENTS, dtype=int)
    alpha_table = np.zeros((ELEMENTS, 2), dtype=np.int64)
    beta_table = np.zeros((ELEMENTS, 2), dtype=np.int64)
    for element in range(ELEMENTS):
        peak = max(np.abs(ratio[element]).max(), np.abs(beta[element]).max())
        if peak == 0.0:
            continue
        shift[element] = min(14, math.floor(math.log2(COEFFICIENT_MAX / peak)))
        alpha_table[element] = np.round(ratio[element] * 2.0 ** shift[element]).astype(np.int64)
        beta_table[element] = np.round(beta[element] * 2.0 ** shift[element]).astype(np.int64)
        if np.any(beta_table[element] != beta[element] * 2.0 ** shift[element]):
            sys.exit(f"element {element}: beta is not exact")

    samples = np.round(sources / np.exp2(column_exponent[ELEMENTS:ELEMENTS + HUB_SOURCES])).astype(np.int64)
    return {
        "column_exponent": column_exponent, "row_exponent": row_exponent, "scaled": scaled,
        "row_scale": row_scale, "coefficient": coefficient, "ratio": ratio, "shift": shift,
        "alpha": alpha_table, "beta": beta_table, "samples": samples, "states": states}


# ---------------------------------------------------------------- error bound

def error_bound(formats, beta, results):
    # The quantized tables make a slightly different network, whose solution
    # is computed here without rounding. The model then differs from it only
    # by roundings of at most half a step, which are carried through the
    # products of that network's state-transition matrices with no sign
    # assumed. The tolerance of a row is the sum of both parts.
    steps = len(results)
    used = [element for element in range(ELEMENTS) if formats["alpha"][element].any()]
    matrix = formats["coefficient"] / np.exp2(formats["row_scale"])[:, None]
    ratio = formats["alpha"] / np.exp2(formats["shift"])[:, None]
    exact = results / np.exp2(formats["row_exponent"])[None, :]
    row_rounding = np.where(formats["row_scale"] > 0, 0.5, 0.0)
    branch_history = matrix[np.ix_(used, used)]

    history = np.zeros(ELEMENTS)
    deviation = np.zeros((steps, ROWS))
    rounding = np.zeros((steps, ROWS))
    propagators = np.zeros((0, len(used), len(used)))
    disturbances = np.zeros((0, len(used)))
    history_bound = np.zeros(ELEMENTS)
    elements = np.arange(ELEMENTS)
    for step in range(steps):
        state = formats["states"][step]
        vector = np.concatenate([history, formats["samples"][step], np.zeros(2)])
        quantized = matrix @ vector
        deviation[step] = np.abs(quantized - exact[step])
        history = ratio[elements, state] * quantized[:ELEMENTS] + beta[elements, state] * history

        if len(disturbances):
            history_bound[used] = np.einsum("kij,kj->i", np.abs(propagators), disturbances)
        rounding[step] = np.abs(matrix[:, :ELEMENTS]) @ history_bound + row_rounding

        step_ratio = ratio[used, state[used]]
        disturbance = np.abs(step_ratio) * row_rounding[used] + 0.5
        transition = np.diag(beta[used, state[used]]) + step_ratio[:, None] * branch_history
        propagators = np.concatenate([transition[None] @ propagators, np.eye(len(used))[None]])
        disturbances = np.concatenate([disturbances, disturbance[None]])
    return deviation, rounding


# ---------------------------------------------------------------- output

def write_hex(directory, name, values, digits, source):
    mask = (1 << (4 * digits)) - 1
    with open(os.path.join(directory, name), "w") as handle:
        handle.write(f"// Generated by tests/cases/network_case.py from {source}, do not edit.\n")
        handle.write("// The last line holds the number of values above it.\n")
        for value in values:
            handle.write(f"{int(value) & mask:0{digits}x}\n")
        handle.write(f"{len(values):0{digits}x}\n")


def hub_words(formats):
    words = []
    for step, samples in enumerate(formats["samples"]):
        word = (step & 0x3FFF) << 114
        for element, state in enumerate(formats["states"][step]):
            word |= int(state) << (96 + element)
        for source, sample in enumerate(samples):
            word |= (int(sample) & 0xFFFFFF) << (24 * source)
        words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser(description="Build a network case for the solver model.")
    parser.add_argument("description")
    parser.add_argument("directory")
    arguments = parser.parse_args()

    case = read_description(arguments.description)
    timestep = case["cycles"] / case["clock"]
    matrix, alpha, beta = build_network(case, timestep)
    sources, states = build_stimulus(case, timestep)
    results, histories = simulate(matrix, alpha, beta, sources, states)
    formats = quantize(matrix, alpha, beta, results, histories, sources, states)
    deviation, rounding = error_bound(formats, beta, results)
    bound = deviation + rounding + 2.0 ** -REFERENCE_FRACTION

    source = "tests/cases/" + os.path.basename(arguments.description)
    os.makedirs(arguments.directory, exist_ok=True)
    write_hex(arguments.directory, "coefficient.hex", formats["coefficient"].flatten(), 4, source)
    write_hex(arguments.directory, "row_scale.hex", formats["row_scale"], 2, source)

    table = np.zeros((ELEMENTS, 8), dtype=np.int64)
    table[:, 0] = formats["alpha"][:, 0]
    table[:, 1] = formats["beta"][:, 0]
    table[:, 2] = formats["shift"]
    table[:, 4] = formats["alpha"][:, 1]
    table[:, 5] = formats["beta"][:, 1]
    table[:, 6] = formats["shift"]
    write_hex(arguments.directory, "element.hex", table.flatten(), 4, source)
    write_hex(arguments.directory, "step_input.hex", hub_words(formats), 32, source)

    reference = np.round(results / np.exp2(formats["row_exponent"] - REFERENCE_FRACTION)[None, :])
    write_hex(arguments.directory, "reference.hex", reference.astype(np.int64).flatten(), 8, source)
    tolerance = np.ceil(bound.max(axis=0) * 2 ** REFERENCE_FRACTION).astype(np.int64)
    write_hex(arguments.directory, "tolerance.hex", tolerance, 8, source)

    # readable summary for the specification
    with open(os.path.join(arguments.directory, "summary.txt"), "w") as handle:
        handle.write(f"Generated by tests/cases/network_case.py from {source}, do not edit.\n\n")
        handle.write(f"time step {timestep * 1e6:.6f} us, {case['steps']} steps\n\n")
        handle.write("row  step exponent  row scale  peak  table part  rounding part  tolerance (steps)\n")
        for row in range(ROWS):
            peak = np.abs(results[:, row]).max() / 2.0 ** formats["row_exponent"][row]
            handle.write(f"{row:3d}  {formats['row_exponent'][row]:13d}  {formats['row_scale'][row]:9d}"
                         f"  {peak:7.0f}  {deviation[:, row].max():10.1f}  {rounding[:, row].max():13.1f}"
                         f"  {tolerance[row] / 2 ** REFERENCE_FRACTION:17.2f}\n")
        handle.write("\ncolumn  step exponent\n")
        for column in range(ELEMENTS + HUB_SOURCES):
            handle.write(f"{column:6d}  {formats['column_exponent'][column]:13d}\n")
        handle.write("\nelement  shift  alpha_off  beta_off  alpha_on  beta_on\n")
        for element in range(ELEMENTS):
            handle.write(f"{element:7d}  {formats['shift'][element]:5d}  {formats['alpha'][element][0]:9d}"
                         f"  {formats['beta'][element][0]:8d}  {formats['alpha'][element][1]:8d}"
                         f"  {formats['beta'][element][1]:7d}\n")


if __name__ == "__main__":
    main()
