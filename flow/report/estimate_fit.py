# ==============================================================================
# estimate_fit.py : joint RC fit of the global-route estimate
# ==============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FIT_VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]
PIN_LOAD = 1.0
DELAY_FLOOR = 1.0
SHORT_NET = 10.0
PORT_DRIVE = 1.0
ROTATOR = ("u_rotator.", "u_selector.")


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Nets as dicts: total, conn (pin, direction), cap (node: value), res (a, b, value)."""
    scale = {"C": 1.0, "R": 1.0}
    names = {}
    nets = {}
    net = None
    section = None
    units = {"FF": 1.0, "PF": 1000.0, "OHM": 1e-3, "KOHM": 1.0}

    def name_of(token):
        if token.startswith("*"):
            key, _, pin = token.partition(":")
            base = names.get(key, key)
            return plain(base + (":" + pin if pin else ""))
        return plain(token)

    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            head = line[0]
            if head == "*":
                words = line.split()
                keyword = words[0]
                if keyword == "*D_NET":
                    net = {"total": float(words[2]) * scale["C"], "conn": [], "cap": defaultdict(float), "res": []}
                    nets[name_of(words[1])] = net
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    net = None
                    section = None
                elif keyword in ("*I", "*P") and section == "*CONN":
                    # A driver is a cell output or an input port.
                    driver = (words[2] == "O") == (keyword == "*I")
                    net["conn"].append((name_of(words[1]), driver))
                elif keyword == "*C_UNIT":
                    scale["C"] = float(words[1]) * units[words[2].upper()]
                elif keyword == "*R_UNIT":
                    scale["R"] = float(words[1]) * units[words[2].upper()]
                elif net is None and len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                continue
            if net is None:
                continue
            words = line.split()
            if section == "*CAP":
                # Coupling capacitance is taken as grounded at this net's node.
                net["cap"][name_of(words[1])] += float(words[-1]) * scale["C"]
            elif section == "*RES":
                net["res"].append((name_of(words[1]), name_of(words[2]), float(words[3]) * scale["R"]))
    return nets


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            rows.append(line.rstrip("\n").split("\t"))
    return rows


# ------------------------------------------------------------------------------
# Drive resistance
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def drive_resistance(paths, slew=40.0):
    """Slope of cell delay over load (kohm) of each cell output, at the
    input slew nearest slew and loads of 1.44 to 11.52 fF, the larger of
    rise and fall and the largest over the output's arcs."""
    resistance = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)|\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)|'
                                 r'\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*index_1\s*\(([^)]*)\)\s*;\s*'
                                 r'index_2\s*\(([^)]*)\)\s*;\s*values\s*\(([^;]*)\)\s*;', text):
            if match.group(1):
                cell = match.group(1)
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                slews = numbers(match.group(3))
                loads = numbers(match.group(4))
                values = numbers(match.group(5))
                row = min(range(len(slews)), key=lambda index: abs(slews[index] - slew))
                table = values[row * len(loads):(row + 1) * len(loads)]
                low = min(range(len(loads)), key=lambda index: abs(loads[index] - 1.44))
                high = min(range(len(loads)), key=lambda index: abs(loads[index] - 11.52))
                if high > low:
                    slope = (table[high] - table[low]) / (loads[high] - loads[low])
                    key = cell + "/" + pin
                    resistance[key] = max(resistance.get(key, 0.0), slope)
    return resistance


# ------------------------------------------------------------------------------
# Elmore delay
# ------------------------------------------------------------------------------

def tree_order(resistors, root):
    """Parent edge of each node reached from root, in breadth-first order."""
    adjacent = defaultdict(list)
    for index, (a, b, _) in enumerate(resistors):
        adjacent[a].append((b, index))
        adjacent[b].append((a, index))
    order = [root]
    parent = {root: None}
    for node in order:
        for other, index in adjacent[node]:
            if other not in parent:
                parent[other] = (node, index)
                order.append(other)
    return order, parent


def extracted_delays(net, driver, loads, pin_caps):
    """Elmore delay (ps) to each load of an extracted network, or None with loops."""
    resistors = net["res"]
    caps = dict(net["cap"])
    for pin in loads:
        caps[pin] = caps.get(pin, 0.0) + pin_caps.get(pin, 0.0)
    order, parent = tree_order(resistors, driver)
    if len(resistors) != len(order) - 1:
        return None
    below = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, index = parent[node]
        delay[node] = delay[up] + resistors[index][2] * below[node]
    return {pin: delay[pin] for pin in loads if pin in delay}


# ------------------------------------------------------------------------------
# Estimate geometry
# ------------------------------------------------------------------------------

def decode(value, base, step, low):
    """Level and amount of one tagged resistance, or (0, 0.0) below low."""
    if value < low:
        return 0, 0.0
    level = int(round((math.log10(value) - math.log10(base)) / step)) + 1
    return level, value / (base * 10 ** (step * (level - 1)))


class Estimate:
    """Per-net geometry of the estimate: for each resistor its length by
    layer and cuts by cut layer, and each node's wire length by layer."""

    def __init__(self, wires, vias, tags):
        layer_rows = [row for row in tags if row[0] == "layer"]
        via_rows = [row for row in tags if row[0] == "via"]
        self.layers = [row[1] for row in layer_rows]
        self.vias = [row[1] for row in via_rows]
        self.params = self.layers + self.vias
        self.flow_r = numpy.array([float(row[3]) for row in layer_rows + via_rows])
        self.flow_c = numpy.array([float(row[4]) for row in layer_rows])
        self.tag_c = numpy.array([float(row[6]) for row in layer_rows])
        self.start_r = self.flow_r.copy()
        self.start_c = self.flow_c.copy()
        self.layer_base = float(layer_rows[0][5])
        self.via_base = float(via_rows[0][5])
        self.wires = wires
        self.vias_spef = vias

    def start_from(self, path):
        """Starting values from set_layer_rc lines, such as the routed fit."""
        with open(path) as handle:
            for line in handle:
                match = re.match(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", line)
                if not match or match.group(2) not in self.params:
                    continue
                index = self.params.index(match.group(2))
                self.start_r[index] = float(match.group(3))
                if match.group(4):
                    self.start_c[index] = float(match.group(4))

    def net(self, name):
        wire_net = self.wires[name]
        via_net = self.vias_spef.get(name)
        if via_net is None or len(via_net["res"]) != len(wire_net["res"]):
            return None
        count = len(self.params)
        layers = len(self.layers)
        resistors = []
        node_length = defaultdict(lambda: numpy.zeros(layers))
        for (a, b, wire), (a2, b2, via) in zip(wire_net["res"], via_net["res"]):
            if (a, b) != (a2, b2):
                return None
            weights = numpy.zeros(count)
            level, length = decode(wire, self.layer_base, 8, self.layer_base * 1e-5)
            if level:
                weights[level - 1] = length
                node_length[a][level - 1] += length / 2
                node_length[b][level - 1] += length / 2
            level, cuts = decode(via, self.via_base, 3, self.via_base * 1e-4)
            if level:
                weights[layers + level - 1] = cuts
            resistors.append((a, b, weights))
        return resistors, node_length


def estimate_terms(resistors, node_length, driver, loads, pin_caps, params, layers):
    """For each load, A (params x layers) and B (params) such that the Elmore
    delay is r A c + r B, with r and c the per-parameter values."""
    order, parent = tree_order(resistors, driver)
    if len(resistors) != len(order) - 1:
        return None
    below_length = {node: node_length[node].copy() if node in node_length else numpy.zeros(layers) for node in order}
    below_pin = {node: pin_caps.get(node, 0.0) if node in loads else 0.0 for node in order}
    for node in reversed(order[1:]):
        up = parent[node][0]
        below_length[up] = below_length[up] + below_length[node]
        below_pin[up] += below_pin[node]
    term_a = {driver: numpy.zeros((params, layers))}
    term_b = {driver: numpy.zeros(params)}
    for node in order[1:]:
        up, index = parent[node]
        weights = resistors[index][2]
        term_a[node] = term_a[up] + numpy.outer(weights, below_length[node])
        term_b[node] = term_b[up] + weights * below_pin[node]
    return {pin: (term_a[pin], term_b[pin]) for pin in loads if pin in term_a}


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

def weighted_solve(matrix, target, weight, low, high):
    """Weighted least squares with each value held within [low, high]: a
    value that leaves its range is fixed at the bound and the rest solved
    again."""
    scaled = matrix * weight[:, None]
    target = target * weight
    solution = numpy.clip(numpy.zeros(matrix.shape[1]), low, high)
    free = numpy.ones(matrix.shape[1], bool)
    while free.any():
        rest = target - scaled[:, ~free] @ solution[~free]
        values, *_ = numpy.linalg.lstsq(scaled[:, free], rest, rcond=None)
        outside = (values < low[free]) | (values > high[free])
        solution[free] = numpy.clip(values, low[free], high[free])
        if not outside.any():
            break
        indices = numpy.flatnonzero(free)
        free[indices[outside]] = False
    return solution


def fit(data, estimate, mode, rounds):
    """Fits and then holds any value that ends on its bound at the routed
    fit's value, since the data does not decide it, and fits the rest again."""
    held = set()
    while True:
        r, c, bound = fit_once(data, estimate, mode, rounds, held)
        if not bound:
            return r, c, held
        held |= bound


def fit_once(data, estimate, mode, rounds, held):
    """Alternates between capacitance with resistance held and resistance
    with capacitance held. Modes: capacitance (wire C alone), joint (wire C
    and Elmore delay, each relative) and stage (driver resistance times the
    C error plus the Elmore error, in ps, for each load)."""
    layers = estimate.layers
    params = estimate.params
    free_c = numpy.array([name in FIT_LAYERS and ("c", name) not in held for name in layers])
    free_r = numpy.array([name in FIT_LAYERS + FIT_VIAS and ("r", name) not in held for name in params])
    r = estimate.start_r.copy()
    c = estimate.start_c.copy()

    # Each value stays within a quarter and four times its starting value.
    low_r, high_r = 0.25 * r, 4.0 * r
    low_c, high_c = 0.25 * c, 4.0 * c
    lengths = data["lengths"]
    wire_c = data["wire_c"]
    weight_c = 1.0 / (wire_c + PIN_LOAD)
    term_a = data["term_a"]
    term_b = data["term_b"]
    delay = data["delay"]
    weight_d = 1.0 / (delay + DELAY_FLOOR) if mode == "joint" else numpy.ones(len(delay))
    drive = data["drive"]
    sink_lengths = lengths[data["sink_net"]]
    sink_wire_c = wire_c[data["sink_net"]]
    for _ in range(rounds):
        # Capacitance with resistance held
        delay_by_c = numpy.einsum("p,spq->sq", r, term_a)
        delay_rest = term_b @ r
        matrix = []
        target = []
        weights = []
        if mode in ("capacitance", "joint"):
            matrix.append(lengths[:, free_c])
            target.append(wire_c - lengths[:, ~free_c] @ c[~free_c])
            weights.append(weight_c)
        if mode == "joint":
            matrix.append(delay_by_c[:, free_c])
            target.append(delay - delay_rest - delay_by_c[:, ~free_c] @ c[~free_c])
            weights.append(weight_d)
        if mode == "stage":
            rows = drive[:, None] * sink_lengths + delay_by_c
            matrix.append(rows[:, free_c])
            target.append(drive * sink_wire_c + delay - delay_rest - rows[:, ~free_c] @ c[~free_c])
            weights.append(weight_d)
        c[free_c] = weighted_solve(numpy.vstack(matrix), numpy.concatenate(target), numpy.concatenate(weights),
                                   low_c[free_c], high_c[free_c])
        if mode == "capacitance":
            break

        # Resistance with capacitance held
        delay_by_r = numpy.einsum("spq,q->sp", term_a, c) + term_b
        target_d = delay - delay_by_r[:, ~free_r] @ r[~free_r]
        if mode == "stage":
            target_d = target_d - drive * (sink_lengths @ c - sink_wire_c)
        new_r = weighted_solve(delay_by_r[:, free_r], target_d, weight_d, low_r[free_r], high_r[free_r])
        change = numpy.max(numpy.abs(new_r - r[free_r]) / numpy.abs(r[free_r]))
        r[free_r] = new_r
        if change < 1e-5:
            break
    bound = set()
    for index, name in enumerate(layers):
        if free_c[index] and (c[index] <= low_c[index] * 1.000001 or c[index] >= high_c[index] * 0.999999):
            bound.add(("c", name))
    for index, name in enumerate(params):
        if free_r[index] and (r[index] <= low_r[index] * 1.000001 or r[index] >= high_r[index] * 0.999999):
            bound.add(("r", name))
    if mode == "capacitance":
        bound = {item for item in bound if item[0] == "c"}
    return r, c, bound


def predict(data, r, c):
    wire_c = data["lengths"] @ c
    delay = numpy.einsum("p,spq,q->s", r, data["term_a"], c) + data["term_b"] @ r
    return wire_c, delay


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Joint RC fit of the global-route estimate")
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--probe", required=True, help="folder written by estimate_fit.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rc-out", required=True)
    parser.add_argument("--routed", help="routed-wire fit (flow/report/rc_fit.tcl output) giving the starting values")
    parser.add_argument("--source", default="", help="run and database named in the RC file")
    parser.add_argument("--mode", choices=["capacitance", "joint", "stage"], default="stage")
    parser.add_argument("--rounds", type=int, default=60)
    arguments = parser.parse_args()

    tags = read_table(arguments.probe + "/tags.tsv")
    pins = read_table(arguments.probe + "/pins.tsv")
    pin_caps = {}
    kinds = {}
    rotator = set()
    masters = {}
    for net, kind, pin, direction, cap, master in pins:
        pin_caps[plain(pin)] = float(cap)
        masters[plain(pin)] = master
        kinds[plain(net)] = kind
        if pin.startswith(ROTATOR):
            rotator.add(plain(net))

    with open(arguments.probe + "/liberty.txt") as handle:
        resistance = drive_resistance([line.strip() for line in handle if line.strip()])
    extracted = read_spef(arguments.extracted)
    estimate = Estimate(read_spef(arguments.probe + "/wires.spef"), read_spef(arguments.probe + "/vias.spef"), tags)
    params = len(estimate.params)
    layers = len(estimate.layers)

    # Per net and per load
    net_rows = []
    sink_rows = []
    skipped = defaultdict(int)
    for name, wire_net in estimate.wires.items():
        if name not in extracted:
            skipped["not extracted"] += 1
            continue
        drivers = [pin for pin, is_driver in wire_net["conn"] if is_driver]
        if len(drivers) != 1:
            skipped["no single driver"] += 1
            continue
        driver = drivers[0]
        loads = [pin for pin, direction in wire_net["conn"] if pin != driver]
        geometry = estimate.net(name)
        if geometry is None:
            skipped["tag files disagree"] += 1
            continue
        resistors, node_length = geometry
        length = numpy.zeros(layers)
        for weights_and_nodes in resistors:
            length += weights_and_nodes[2][:layers]
        kind = kinds.get(name, "signal")
        total_length = float(length.sum())
        net_class = "clock" if kind == "clock" else "rotator" if name in rotator else \
            "short" if total_length < SHORT_NET else "other"
        net_rows.append((name, net_class, length, extracted[name]["total"]))
        if not loads:
            continue
        measured = extracted_delays(extracted[name], driver, loads, pin_caps)
        terms = estimate_terms(resistors, node_length, driver, set(loads), pin_caps, params, layers)
        if measured is None or terms is None:
            skipped["loops or unreached driver"] += 1
            continue
        for pin in loads:
            if pin in measured and pin in terms:
                driver_pin = driver.rsplit(":", 1)[-1]
                drive = resistance.get(masters.get(driver, "") + "/" + driver_pin, PORT_DRIVE)
                sink_rows.append((name, net_class, pin, measured[pin], terms[pin], len(net_rows) - 1, drive))
    if len(net_rows) < 0.9 * len(extracted):
        sys.exit(f"estimate_fit: only {len(net_rows)} of {len(extracted)} extracted nets have an estimate")

    data = {
        "lengths": numpy.array([row[2] for row in net_rows]),
        "wire_c": numpy.array([row[3] for row in net_rows]),
        "delay": numpy.array([row[3] for row in sink_rows]),
        "term_a": numpy.array([row[4][0] for row in sink_rows]),
        "term_b": numpy.array([row[4][1] for row in sink_rows]),
        "sink_net": numpy.array([row[5] for row in sink_rows]),
        "drive": numpy.array([row[6] for row in sink_rows]),
    }
    net_class = numpy.array([row[1] for row in net_rows])
    sink_class = numpy.array([row[1] for row in sink_rows])

    # The tagged capacitance must come back from the decoded lengths.
    tag_total = data["lengths"] @ estimate.tag_c
    tag_spef = numpy.array([estimate.wires[row[0]]["total"] for row in net_rows])
    split_error = float(numpy.max(numpy.abs(tag_total - tag_spef) / (tag_spef + 0.01)))
    if split_error > 0.02:
        sys.exit(f"estimate_fit: decoded lengths miss the tagged capacitance by {100 * split_error:.1f}%")

    if arguments.routed:
        estimate.start_from(arguments.routed)
    r, c, held = fit(data, estimate, arguments.mode, arguments.rounds)
    before = predict(data, estimate.flow_r, estimate.flow_c)
    after = predict(data, r, c)

    with open(arguments.report, "w") as report:
        report.write(f"Joint RC fit of the global-route estimate against {arguments.extracted}\n")
        report.write(f"{len(net_rows)} nets, {len(sink_rows)} loads; weights 1 / (C + {PIN_LOAD} fF) on wire C and "
                     f"1 / (delay + {DELAY_FLOOR} ps) on Elmore delay; mode {arguments.mode}\n")
        if held:
            report.write("held at the routed fit, as the data does not decide them: "
                         + ", ".join(f"{name} {kind}" for kind, name in sorted(held, key=lambda item: item[1])) + "\n")
        for reason, count in sorted(skipped.items()):
            report.write(f"skipped: {count} nets, {reason}\n")
        report.write(f"decoded lengths against tagged capacitance: worst {100 * split_error:.2f}%\n\n")
        report.write(f"{'name':<6} {'flow r':>12} {'fit r':>12} {'flow c':>10} {'fit c':>10} {'estimated':>12}\n")
        total_length = data["lengths"].sum(axis=0)
        for index, name in enumerate(estimate.params):
            if name not in FIT_LAYERS + FIT_VIAS:
                continue
            if index < layers:
                report.write(f"{name:<6} {estimate.flow_r[index]:12.4e} {r[index]:12.4e} {estimate.flow_c[index]:10.4f} "
                             f"{c[index]:10.4f} {total_length[index]:10.0f} um\n")
            else:
                report.write(f"{name:<6} {estimate.flow_r[index]:12.4e} {r[index]:12.4e}\n")
        report.write("\nr in kohm/um or kohm a cut, c in fF/um\n")
        report.write("\nEstimated less extracted, by net class, flow RC then fit: wire C relative to (C + 1 fF),\n"
                     "Elmore delay (D, ps) and stage delay (S, driver resistance times C error plus D, ps)\n\n")
        report.write(f"{'class':<10} {'nets':>7} {'C mean':>8} {'C std':>8} {'C fit':>8} {'C std':>8} "
                     f"{'loads':>7} {'D mean':>8} {'D std':>8} {'D fit':>8} {'D std':>8} "
                     f"{'S mean':>8} {'S std':>8} {'S fit':>8} {'S std':>8}\n")
        for name in ["all", "clock", "rotator", "short", "other"]:
            nets = numpy.ones(len(net_class), bool) if name == "all" else net_class == name
            sinks = numpy.ones(len(sink_class), bool) if name == "all" else sink_class == name
            columns = []
            for estimate_c in (before[0], after[0]):
                error = (estimate_c[nets] - data["wire_c"][nets]) / (data["wire_c"][nets] + PIN_LOAD)
                columns += [error.mean(), error.std()] if nets.any() else [0.0, 0.0]
            for estimate_d in (before[1], after[1]):
                error = estimate_d[sinks] - data["delay"][sinks]
                columns += [error.mean(), error.std()] if sinks.any() else [0.0, 0.0]
            for estimate_c, estimate_d in (before, after):
                error = (data["drive"] * (estimate_c[data["sink_net"]] - data["wire_c"][data["sink_net"]])
                         + estimate_d - data["delay"])[sinks]
                columns += [error.mean(), error.std()] if sinks.any() else [0.0, 0.0]
            report.write(f"{name:<10} {int(nets.sum()):7d} {columns[0]:8.3f} {columns[1]:8.3f} {columns[2]:8.3f} "
                         f"{columns[3]:8.3f} {int(sinks.sum()):7d} {columns[4]:8.2f} {columns[5]:8.2f} "
                         f"{columns[6]:8.2f} {columns[7]:8.2f} {columns[8]:8.2f} {columns[9]:8.2f} "
                         f"{columns[10]:8.2f} {columns[11]:8.2f}\n")

    with open(arguments.rc_out, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write("# rc_fit.tcl : per-layer and via RC of the pre-route estimates\n")
        out.write("# " + "=" * 78 + "\n")
        out.write(f"# Generated by flow/report/estimate_fit.py{' from ' + arguments.source if arguments.source else ''}; do not edit.\n")
        out.write("# Layer and via RC fitted jointly to the extracted wire capacitance and Elmore\n")
        out.write("# delay of each net, as the global-route estimate lays the net out.\n\n")
        for index, name in enumerate(estimate.params):
            if name in FIT_LAYERS:
                out.write(f"set_layer_rc -layer {name:<3} -resistance {r[index]:.5e} -capacitance {c[index]:.5e}\n")
        for index, name in enumerate(estimate.params):
            if name in FIT_VIAS:
                out.write(f"set_layer_rc -via {name:<3} -resistance {r[index]:.5e}\n")
    print(f"estimate_fit: {len(net_rows)} nets, {len(sink_rows)} loads, "
          + ", ".join(f"{name} r {r[index]:.4e} c {c[index]:.4f}" for index, name in enumerate(estimate.layers) if name in FIT_LAYERS))


if __name__ == "__main__":
    main()
