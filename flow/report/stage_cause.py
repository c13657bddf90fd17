# ==============================================================================
# stage_cause.py : causes of the long-net stage delay error
# ==============================================================================

import argparse
import heapq
import os
import sys
from collections import defaultdict

import numpy

from estimate_fit import (PORT_DRIVE, ROTATOR, SHORT_NET, Estimate, drive_resistance, estimate_terms,
                          extracted_delays, plain, read_spef, read_table, tree_order)

WIRE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
PIN_REACH = 0.05
LEAST_SHARE = 0.0005
EXAMPLES = 10
FANOUT = 20

PARTS = [
    ("c_value", "C, estimate's per-layer C against the mean"),
    ("c_length", "C, length and layers of the global route"),
    ("c_ground", "C, ground C per length (neighbours)"),
    ("c_coupling", "C, coupling C per length (neighbours)"),
    ("r_value", "R, estimate's per-layer and cut R"),
    ("r_length", "R, length and layers of the global route"),
    ("r_cuts", "R, cuts of the global route"),
    ("r_rest", "R, extraction against the routed path"),
    ("spread", "Elmore, spread of C along the net"),
    ("timer", "timer against the model"),
]


def fail(message):
    sys.exit(f"stage_cause: {message}")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = read_table(path)
    for row in rows:
        if len(row) != columns:
            fail(f"{path}: a row of {len(row)} fields where {columns} are expected: {' '.join(row)[:160]}")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def value(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def check_complete(path):
    """A SPEF ends with the *END of its last net; anything else is cut short."""
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - 4096))
        tail = [line.strip() for line in handle.read().decode(errors="replace").splitlines() if line.strip()]
    if not tail or tail[-1] != "*END":
        fail(f"{path} does not end with the *END of a net, so it is cut short")


def spef(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    check_complete(path)
    try:
        return read_spef(path)
    except (ValueError, IndexError, KeyError) as error:
        fail(f"{path} cannot be read ({error})")


def capacitance_split(path):
    """Ground and coupling capacitance (fF) of each net: *CAP lines with one
    node are to ground, those with two nodes are coupling."""
    names = {}
    ground = {}
    coupling = {}
    scale = 1.0
    net = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "*C_UNIT":
                    scale = float(words[1]) * {"FF": 1.0, "PF": 1000.0}[words[2].upper()]
                elif keyword == "*NAME_MAP":
                    section = keyword
                elif keyword == "*D_NET":
                    net = plain(names.get(words[1], words[1]))
                    ground[net] = 0.0
                    coupling[net] = 0.0
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    net = None
                    section = None
                elif section == "*NAME_MAP" and net is None and len(words) == 2 and keyword[1:].isdigit():
                    names[keyword] = words[1]
                elif net is not None and section == "*CAP":
                    if len(words) == 3:
                        ground[net] += float(words[2]) * scale
                    elif len(words) == 4:
                        coupling[net] += float(words[3]) * scale
                    else:
                        raise ValueError("capacitance line of neither one nor two nodes")
            except (ValueError, IndexError, KeyError) as error:
                fail(f"{path} line {number} cannot be read ({error}): {line.strip()[:120]}")
    return ground, coupling


# ------------------------------------------------------------------------------
# Routed path
# ------------------------------------------------------------------------------

def level_of(name, prefix):
    if not name.startswith(prefix) or not name[1:].isdigit():
        fail(f"routed geometry names layer {name}")
    return int(name[1:])


class Route:
    """Detailed route of one net as a graph of (level, x, y) nodes, split
    wherever another node of the same layer lies on a segment, with each
    pin's box (pin name: x0 y0 x1 y1 in database units)."""

    def __init__(self, net, rows, dbu):
        self.net = net
        self.dbu = dbu
        self.adjacent = defaultdict(list)
        self.pins = {}
        wires = []
        vias = []
        for kind, name, x0, y0, x1, y1 in rows:
            if kind == "wire":
                wires.append((level_of(name, "M"), x0, y0, x1, y1))
            elif kind == "via":
                vias.append((level_of(name, "V"), x0, y0))
            elif kind == "pin":
                self.pins[name] = (x0, y0, x1, y1)
            else:
                fail(f"routed geometry of {net} holds a row of kind {kind}")
        on_x = defaultdict(set)
        on_y = defaultdict(set)
        for level, x0, y0, x1, y1 in wires:
            for x, y in ((x0, y0), (x1, y1)):
                on_x[level, x].add(y)
                on_y[level, y].add(x)
        for level, x, y in vias:
            for step in (0, 1):
                on_x[level + step, x].add(y)
                on_y[level + step, y].add(x)
        for level, x0, y0, x1, y1 in wires:
            if x0 == x1:
                low, high = sorted((y0, y1))
                chain = [(level, x0, y) for y in sorted(y for y in on_x[level, x0] if low <= y <= high)]
            elif y0 == y1:
                low, high = sorted((x0, x1))
                chain = [(level, x, y0) for x in sorted(x for x in on_y[level, y0] if low <= x <= high)]
            else:
                fail(f"routed geometry of {net} holds a diagonal segment")
            for a, b in zip(chain, chain[1:]):
                self.link(a, b, (abs(a[1] - b[1]) + abs(a[2] - b[2])) / dbu, level, 0)
        for level, x, y in vias:
            self.link((level, x, y), (level + 1, x, y), 0.0, 0, level)

        # The router may enter a pin at one point and leave it at another,
        # so the lowest nodes inside a pin's box are joined through the pin.
        for x0, y0, x1, y1 in self.pins.values():
            inside = [node for node in self.adjacent if x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
            if len(inside) < 2:
                continue
            lowest = min(node[0] for node in inside)
            inside = sorted(node for node in inside if node[0] == lowest)
            for a, b in zip(inside, inside[1:]):
                self.link(a, b, 0.0, 0, 0)

    def link(self, a, b, length, layer, cut):
        self.adjacent[a].append((b, length, layer, cut))
        self.adjacent[b].append((a, length, layer, cut))

    def node_at(self, pin):
        """The node nearest to the pin's box, the lowest of equals, or None
        when no node lies within PIN_REACH."""
        box = self.pins.get(pin)
        if box is None or not self.adjacent:
            return None
        x0, y0, x1, y1 = box

        def distance(node):
            _, x, y = node
            return max(0, x0 - x, x - x1) + max(0, y0 - y, y - y1)

        best = min(self.adjacent, key=lambda node: (distance(node), node[0]))
        return best if distance(best) <= PIN_REACH * self.dbu else None

    def paths(self, driver):
        """Length by layer (M1 to M7) and cuts by cut layer (V1 to V6) from
        the driver's node to every node, on the shortest way."""
        start = self.node_at(driver)
        if start is None:
            return None
        found = {start: (numpy.zeros(len(WIRE_LAYERS)), numpy.zeros(len(CUT_LAYERS)))}
        best = {start: 0.0}
        queue = [(0.0, start)]
        while queue:
            distance, node = heapq.heappop(queue)
            if distance > best[node]:
                continue
            lengths, cuts = found[node]
            for other, length, layer, cut in self.adjacent[node]:
                step = distance + length + (1e-6 if cut else 0.0)
                if other in best and best[other] <= step:
                    continue
                if layer > len(WIRE_LAYERS) or cut > len(CUT_LAYERS):
                    fail(f"net {self.net} is routed above M{len(WIRE_LAYERS)}")
                more_lengths = lengths.copy()
                more_cuts = cuts.copy()
                if layer:
                    more_lengths[layer - 1] += length
                if cut:
                    more_cuts[cut - 1] += 1
                best[other] = step
                found[other] = (more_lengths, more_cuts)
                heapq.heappush(queue, (step, other))
        return found


# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

def path_sums(resistors, driver, amount):
    """Sum of amount(resistor) from the driver to each node of a tree, or
    None with loops or a driver that is not in the tree."""
    order, parent = tree_order(resistors, driver)
    if len(resistors) != len(order) - 1:
        return None
    sums = {driver: amount(None)}
    for node in order[1:]:
        up, index = parent[node]
        sums[node] = sums[up] + amount(resistors[index])
    return sums


def stage_errors(estimate, extracted, pin_caps, kinds, rotator_nets, masters, resistance):
    """estimate_fit.py's per-load stage error with the flow's RC: the driver's
    resistance times the net's C error plus the Elmore delay error."""
    layers = len(estimate.layers)
    params = len(estimate.params)
    rows = []
    for name, wire_net in estimate.wires.items():
        if name not in extracted:
            continue
        drivers = [pin for pin, is_driver in wire_net["conn"] if is_driver]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        loads = [pin for pin, _ in wire_net["conn"] if pin != driver]
        geometry = estimate.net(name)
        if geometry is None or not loads:
            continue
        resistors, node_length = geometry
        length = numpy.zeros(layers)
        for _, _, weights in resistors:
            length += weights[:layers]
        net_class = "clock" if kinds.get(name) == "clock" else "rotator" if name in rotator_nets else \
            "short" if length.sum() < SHORT_NET else "other"
        measured = extracted_delays(extracted[name], driver, loads, pin_caps)
        terms = estimate_terms(resistors, node_length, driver, set(loads), pin_caps, params, layers)
        if measured is None or terms is None:
            continue
        drive = resistance.get(masters.get(driver, "") + "/" + driver.rsplit(":", 1)[-1], PORT_DRIVE)
        wire_c = float(length @ estimate.flow_c)
        for pin in loads:
            if pin in measured and pin in terms:
                term_a, term_b = terms[pin]
                delay = float(estimate.flow_r @ term_a @ estimate.flow_c + term_b @ estimate.flow_r)
                error = drive * (wire_c - extracted[name]["total"]) + delay - measured[pin]
                rows.append((name, pin, net_class, error, drive, wire_c, length, delay - measured[pin]))
    return rows


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def spread(values):
    return (float(numpy.mean(values)), float(numpy.std(values))) if len(values) else (0.0, 0.0)


def shares(parts, total):
    """Each part's covariance with the total over the total's variance; the
    shares of parts that add up to the total sum to 1."""
    variance = float(numpy.var(total))
    if variance <= 0:
        return {name: 0.0 for name in parts}
    centred = total - total.mean()
    return {name: float(numpy.mean((values - values.mean()) * centred)) / variance for name, values in parts.items()}


def correlation(first, second):
    if len(first) < 2 or numpy.std(first) == 0 or numpy.std(second) == 0:
        return 0.0
    return float(numpy.corrcoef(first, second)[0, 1])


def least_squares(matrix, target, fixed):
    """Per-column values by least squares, with the columns in fixed (index:
    value) held at their value."""
    free = [index for index in range(matrix.shape[1]) if index not in fixed]
    solution = numpy.zeros(matrix.shape[1])
    rest = target.copy()
    for index, held in fixed.items():
        solution[index] = held
        rest -= matrix[:, index] * held
    if free:
        solution[free] = numpy.linalg.lstsq(matrix[:, free], rest, rcond=None)[0]
    return solution


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Causes of the long-net stage delay error")
    parser.add_argument("--extracted", required=True, help="SS extraction of the final database")
    parser.add_argument("--probe", required=True, help="folder written by stage_cause.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    probe = arguments.probe

    # Probe tables
    tags = table(probe + "/tags.tsv", 7)
    pins = table(probe + "/pins.tsv", 6)
    kit_rows = table(probe + "/kit.tsv", 4)
    stage_rows = table(probe + "/stages.tsv", 16)
    routed_rows = table(probe + "/routed.tsv", 1 + len(WIRE_LAYERS) + len(CUT_LAYERS))
    guide_rows = table(probe + "/guides.tsv", 1 + len(WIRE_LAYERS) + len(CUT_LAYERS))
    geometry_rows = table(probe + "/geometry.tsv", 7)
    liberty = probe + "/liberty.txt"
    if not os.path.isfile(liberty):
        fail(f"{liberty} is missing")
    with open(liberty) as handle:
        liberty_files = [line.strip() for line in handle if line.strip()]
    for path in liberty_files:
        if not os.path.isfile(path):
            fail(f"Liberty file {path} is missing")

    pin_caps = {}
    masters = {}
    kinds = {}
    rotator_nets = set()
    for net, kind, pin, direction, cap, master in pins:
        pin_caps[plain(pin)] = value(cap, "pins.tsv")
        masters[plain(pin)] = master
        kinds[plain(net)] = kind
        if pin.startswith(ROTATOR):
            rotator_nets.add(plain(net))

    kit = {}
    kit_cap = {}
    dbu = None
    for name, kind, amount, cap in kit_rows:
        if kind == "grid":
            dbu = value(amount, "kit.tsv")
        else:
            kit[name] = value(amount, "kit.tsv")
            kit_cap[name] = value(cap, "kit.tsv")
    if not dbu:
        fail("kit.tsv gives no database grid")
    missing = [name for name in WIRE_LAYERS + CUT_LAYERS if name not in kit]
    if missing:
        fail(f"kit.tsv lacks {' '.join(missing)}")
    kit_r = numpy.array([kit[name] for name in WIRE_LAYERS])
    kit_cut = numpy.array([kit[name] for name in CUT_LAYERS])
    kit_c = numpy.array([kit_cap[name] for name in WIRE_LAYERS])

    def usage_table(rows, where):
        usage = {}
        for row in rows:
            numbers = numpy.array([value(text, where) for text in row[1:]])
            usage[plain(row[0])] = (numbers[:len(WIRE_LAYERS)], numbers[len(WIRE_LAYERS):])
        return usage

    routed = usage_table(routed_rows, "routed.tsv")
    guided = usage_table(guide_rows, "guides.tsv")
    geometry = defaultdict(list)
    for net, kind, name, *box in geometry_rows:
        geometry[plain(net)].append((kind, plain(name), *[int(value(text, "geometry.tsv")) for text in box]))

    # Parasitics
    resistance = drive_resistance(liberty_files)
    if not resistance:
        fail("no drive resistance could be read from the Liberty files")
    extracted = spef(arguments.extracted)
    ground, coupling = capacitance_split(arguments.extracted)
    lost = [name for name in routed if name not in extracted]
    if lost:
        fail(f"{len(lost)} routed nets are not in {arguments.extracted}, the first {lost[0]}")
    estimated = spef(probe + "/estimate.spef")
    estimate = Estimate(spef(probe + "/wires.spef"), spef(probe + "/vias.spef"), tags)
    layer_index = [estimate.layers.index(name) if name in estimate.layers else None for name in WIRE_LAYERS]
    cut_names = {row[1]: "V" + row[2] for row in tags if row[0] == "via"}
    cut_index = [None] * len(CUT_LAYERS)
    for index, name in enumerate(estimate.vias):
        level = cut_names[name]
        if level in CUT_LAYERS:
            cut_index[CUT_LAYERS.index(level)] = len(estimate.layers) + index
    if None in layer_index or None in cut_index:
        fail("tags.tsv does not cover M1 to M7 and V1 to V6")
    flow_r = numpy.array([estimate.flow_r[index] for index in layer_index])
    flow_cut = numpy.array([estimate.flow_r[index] for index in cut_index])
    flow_c = numpy.array([estimate.flow_c[index] for index in layer_index])

    def geometry_of(weights):
        return weights[layer_index], weights[cut_index]

    # estimate_fit.py's figure over the design
    design_rows = stage_errors(estimate, extracted, pin_caps, kinds, rotator_nets, masters, resistance)
    if len(design_rows) < 0.5 * len(routed):
        fail(f"only {len(design_rows)} loads could be compared against {len(routed)} routed nets")
    design_error = {(name, pin): error for name, pin, _, error, *_ in design_rows}

    # Mean ground and coupling C per routed layer over the signal nets of
    # 10 um or more. A layer with too little wire to decide its value keeps
    # the kit's C, split as the block's C is split.
    fit_nets = [name for name, (lengths, _) in routed.items() if lengths.sum() >= SHORT_NET]
    fit_lengths = numpy.array([routed[name][0] for name in fit_nets])
    fit_ground = numpy.array([ground[name] for name in fit_nets])
    fit_coupling = numpy.array([coupling[name] for name in fit_nets])
    layer_total = fit_lengths.sum(axis=0)
    ground_share = fit_ground.sum() / (fit_ground.sum() + fit_coupling.sum())
    thin = [index for index in range(len(WIRE_LAYERS)) if layer_total[index] < LEAST_SHARE * layer_total.sum()]
    mean_ground = least_squares(fit_lengths, fit_ground, {index: ground_share * kit_c[index] for index in thin})
    mean_coupling = least_squares(fit_lengths, fit_coupling,
                                  {index: (1 - ground_share) * kit_c[index] for index in thin})
    mean_c = mean_ground + mean_coupling
    fit_error = fit_ground + fit_coupling - fit_lengths @ mean_c

    # Cuts and pins beside the routed length take little of the spread, which
    # leaves the wire's neighbours.
    fit_cuts = numpy.array([routed[name][1] for name in fit_nets])
    pin_count = defaultdict(int)
    for net, *_ in pins:
        pin_count[plain(net)] += 1
    fit_pins = numpy.array([[pin_count[name]] for name in fit_nets], float)
    wider = numpy.hstack([fit_lengths, fit_cuts, fit_pins])
    fit_total = fit_ground + fit_coupling
    wider_error = fit_total - wider @ numpy.linalg.lstsq(wider, fit_total, rcond=None)[0]

    # ------------------------------------------------------------------------------
    # Nets of 10 um or more
    # ------------------------------------------------------------------------------

    skipped = defaultdict(int)
    notes = defaultdict(int)
    decode_error = 0.0

    def resistance_of(item):
        return item[2] if item else 0.0

    def analyse(name):
        """Figures of one net and of each load that both trees and the routed
        wire reach, or the reason why the net is left out."""
        nonlocal decode_error
        extracted_net = extracted[name]
        estimated_net = estimated.get(name)
        if estimated_net is None:
            return "nets without an estimate"
        drivers = [pin for pin, is_driver in extracted_net["conn"] if is_driver]
        if len(drivers) != 1:
            return "nets without a single driver"
        driver = drivers[0]
        tagged = estimate.net(name)
        if tagged is None or len(tagged[0]) != len(estimated_net["res"]):
            return "nets whose tagged estimates disagree with the estimate"
        tagged_resistors = tagged[0]
        if name not in guided or name not in geometry:
            fail(f"net {name} has no guide or routed geometry in the probe")
        all_loads = [pin for pin, _ in extracted_net["conn"] if pin != driver]
        if not all_loads:
            return "nets without a load"

        extracted_elmore = extracted_delays(extracted_net, driver, all_loads, pin_caps)
        estimated_elmore = extracted_delays(estimated_net, driver, all_loads, pin_caps)
        extracted_r = path_sums(extracted_net["res"], driver, resistance_of)
        estimated_r = path_sums(estimated_net["res"], driver, resistance_of)
        weights_to = path_sums(tagged_resistors, driver,
                               lambda item: item[2] if item else numpy.zeros(len(estimate.params)))
        if None in (extracted_elmore, estimated_elmore, extracted_r, estimated_r, weights_to):
            return "nets with a loop or a driver off the tree"
        route = Route(name, geometry[name], dbu)
        routed_to = route.paths(driver)
        if routed_to is None:
            return "nets whose driver pin meets no routed wire"

        net_weights = sum((weights for _, _, weights in tagged_resistors), numpy.zeros(len(estimate.params)))
        estimate_lengths, estimate_cuts = geometry_of(net_weights)
        decoded_c = float(estimate_lengths @ flow_c)
        decode_error = max(decode_error, abs(decoded_c - estimated_net["total"]) / (estimated_net["total"] + 0.01))
        if abs(ground[name] + coupling[name] - extracted_net["total"]) > 0.01 * extracted_net["total"] + 0.01:
            fail(f"the *CAP lines of {name} sum to {ground[name] + coupling[name]:.3f} fF against a total of "
                 f"{extracted_net['total']:.3f} fF")

        # A driver without a delay table, such as a port or a bank output, is
        # taken at PORT_DRIVE as estimate_fit.py takes it.
        drive = resistance.get(masters.get(driver, "") + "/" + driver.rsplit(":", 1)[-1])
        if drive is None:
            drive = PORT_DRIVE
            notes[f"nets whose driver has no Liberty drive resistance, taken at {PORT_DRIVE:.0f} kohm"] += 1

        loads = {}
        for load in all_loads:
            if load not in extracted_r or load not in estimated_r or load not in weights_to:
                skipped["loads off a tree"] += 1
                continue
            load_node = route.node_at(load)
            if load_node is None or load_node not in routed_to:
                skipped["loads whose pin meets no routed wire"] += 1
                continue
            estimate_path = geometry_of(weights_to[load])
            decoded_r = float(estimate_path[0] @ flow_r + estimate_path[1] @ flow_cut)
            decode_error = max(decode_error, abs(decoded_r - estimated_r[load]) / (estimated_r[load] + 1e-4))
            loads[load] = {
                "extracted_r": extracted_r[load], "estimate_r": estimated_r[load],
                "extracted_elmore": extracted_elmore[load], "estimate_elmore": estimated_elmore[load],
                "estimate_path": estimate_path, "routed_path": routed_to[load_node],
            }
        # The coupling is taken as the total less the ground, so that the
        # parts add up to the SPEF's total exactly.
        return {
            "driver": driver, "drive": drive, "rotator": name in rotator_nets, "fanout": len(all_loads),
            "estimate_c": estimated_net["total"], "extracted_c": extracted_net["total"],
            "ground": ground[name], "coupling": extracted_net["total"] - ground[name],
            "pin_c": sum(pin_caps.get(pin, 0.0) for pin in all_loads),
            "routed": routed[name], "guide": guided[name], "estimate": (estimate_lengths, estimate_cuts),
            "loads": loads,
        }

    nets = {}
    for name in fit_nets:
        figures = analyse(name)
        if isinstance(figures, str):
            skipped[figures] += 1
        else:
            nets[name] = figures
    if decode_error > 0.02:
        fail(f"decoded lengths miss the estimate's SPEF by {100 * decode_error:.1f}%")
    if len(nets) < 0.9 * len(fit_nets):
        fail(f"only {len(nets)} of {len(fit_nets)} nets of {SHORT_NET:.0f} um or more could be analysed")

    # Mean wire R per routed layer on the driver to load paths, with the cuts
    # at the kit's value, which extraction uses
    every_load = [(name, load) for name, net in nets.items() for load in net["loads"]]
    path_lengths = numpy.array([nets[name]["loads"][load]["routed_path"][0] for name, load in every_load])
    path_cuts = numpy.array([nets[name]["loads"][load]["routed_path"][1] for name, load in every_load])
    path_r = numpy.array([nets[name]["loads"][load]["extracted_r"] for name, load in every_load])
    path_total = path_lengths.sum(axis=0)
    thin_r = {index: kit_r[index] for index in range(len(WIRE_LAYERS))
              if path_total[index] < LEAST_SHARE * path_total.sum()}
    mean_r = least_squares(path_lengths, path_r - path_cuts @ kit_cut, thin_r)

    # ------------------------------------------------------------------------------
    # Split of a load's stage difference
    # ------------------------------------------------------------------------------

    # With S = Rd C + R Ceff, Ceff = k (C + pins), and a and b the estimate's
    # and the extraction's values, the difference is exactly
    # (Rd + mean(R) mean(k)) dC + mean(Ceff) dR + mean(R) mean(C + pins) dk.
    def split(net, item):
        routed_lengths = net["routed"][0]
        estimate_lengths = net["estimate"][0]
        c_parts = {
            "c_value": net["estimate_c"] - float(estimate_lengths @ mean_c),
            "c_length": float((estimate_lengths - routed_lengths) @ mean_c),
            "c_ground": float(routed_lengths @ mean_ground) - net["ground"],
            "c_coupling": float(routed_lengths @ mean_coupling) - net["coupling"],
        }
        estimate_path_lengths, estimate_path_cuts = item["estimate_path"]
        routed_path_lengths, routed_path_cuts = item["routed_path"]
        r_parts = {
            "r_value": item["estimate_r"] - float(estimate_path_lengths @ mean_r + estimate_path_cuts @ kit_cut),
            "r_length": float((estimate_path_lengths - routed_path_lengths) @ mean_r),
            "r_cuts": float((estimate_path_cuts - routed_path_cuts) @ kit_cut),
            "r_rest": float(routed_path_lengths @ mean_r + routed_path_cuts @ kit_cut) - item["extracted_r"],
        }
        load_c = {"a": net["estimate_c"] + net["pin_c"], "b": net["extracted_c"] + net["pin_c"]}
        path_resistance = {"a": item["estimate_r"], "b": item["extracted_r"]}
        elmore = {"a": item["estimate_elmore"], "b": item["extracted_elmore"]}
        effective = {side: elmore[side] / path_resistance[side] if path_resistance[side] > 0 else 0.0
                     for side in "ab"}
        seen = {side: effective[side] / load_c[side] for side in "ab"}
        mean_resistance = (path_resistance["a"] + path_resistance["b"]) / 2
        c_weight = net["drive"] + mean_resistance * (seen["a"] + seen["b"]) / 2
        r_weight = (effective["a"] + effective["b"]) / 2
        parts = {name: c_weight * amount for name, amount in c_parts.items()}
        parts.update({name: r_weight * amount for name, amount in r_parts.items()})
        parts["spread"] = mean_resistance * (load_c["a"] + load_c["b"]) / 2 * (seen["a"] - seen["b"])
        model = net["drive"] * (net["estimate_c"] - net["extracted_c"]) + elmore["a"] - elmore["b"]
        extra = {name + "_ff": amount for name, amount in c_parts.items()}
        extra.update({name + "_ohm": 1000 * amount for name, amount in r_parts.items()})
        extra.update({"model": model, "cell_model": net["drive"] * (net["estimate_c"] - net["extracted_c"]),
                      "wire_model": elmore["a"] - elmore["b"]})
        closure = sum(parts.values()) - model
        if abs(closure) > 1e-6 * (1 + abs(model)):
            fail(f"the parts of a load of {net['driver']} miss its modelled difference by {closure:.3g} ps")
        return parts, extra

    model_parts = [name for name, _ in PARTS if name != "timer"]

    # Every load of the design's nets of 10 um or more, by the model
    design_columns = defaultdict(list)
    for name, load in every_load:
        net = nets[name]
        parts, extra = split(net, net["loads"][load])
        for key, amount in list(parts.items()) + [("difference", extra["model"]),
                                                  ("rotator", float(net["rotator"])),
                                                  ("fanout", float(net["fanout"]))]:
            design_columns[key].append(amount)
    design = {key: numpy.array(values) for key, values in design_columns.items()}
    design_groups = [("all", "all", numpy.ones(len(every_load), bool)),
                     ("rotator", "rotator and selector nets", design["rotator"] > 0),
                     ("other", "other nets", design["rotator"] == 0),
                     ("narrow", f"nets of at most {FANOUT} loads", design["fanout"] <= FANOUT),
                     ("wide", f"nets of more than {FANOUT} loads", design["fanout"] > FANOUT)]
    design_groups = [group for group in design_groups if group[2].sum() >= 2]
    design_shares = {key: shares({name: design[name][mask] for name in model_parts}, design["difference"][mask])
                     for key, _, mask in design_groups}

    # The loads of the worst paths, with the timer
    columns = defaultdict(list)
    loads = []
    for row in stage_rows:
        name = plain(row[0])
        net = nets.get(name)
        load = plain(row[2])
        if net is None or load not in net["loads"]:
            skipped["worst-path loads that could not be analysed"] += 1
            continue
        if plain(row[1]) != net["driver"]:
            fail(f"the stage driver {row[1]} is not the driver of {name} in the extraction")
        timer = [value(text, "stages.tsv") for text in row[10:16]]
        item = dict(net["loads"][load])
        item.update({
            "net": name, "driver": net["driver"], "load": load, "rotator": net["rotator"], "endpoint": row[8],
            "drive": net["drive"], "fit_error": design_error.get((name, load)),
            "path_stage": numpy.nan if row[9] == "-" else value(row[9], "stages.tsv"),
            "extracted_cell": timer[0], "extracted_wire": timer[1], "extracted_slew": timer[2],
            "estimate_cell": timer[3], "estimate_wire": timer[4], "estimate_slew": timer[5],
        })
        parts, extra = split(net, item)
        difference = (item["estimate_cell"] + item["estimate_wire"]) - (item["extracted_cell"] + item["extracted_wire"])
        parts["timer"] = difference - extra["model"]
        loads.append(item)
        for key, amount in list(parts.items()) + list(extra.items()) + [
                ("difference", difference),
                ("cell", item["estimate_cell"] - item["extracted_cell"]),
                ("wire", item["estimate_wire"] - item["extracted_wire"]),
                ("extracted_arcs", item["extracted_cell"] + item["extracted_wire"]),
                ("slew", item["estimate_slew"] - item["extracted_slew"]),
                ("path_stage", item["path_stage"]),
                ("rotator", float(item["rotator"])),
                ("fit_error", numpy.nan if item["fit_error"] is None else item["fit_error"])]:
            columns[key].append(amount)
    if len(loads) < 0.9 * len(stage_rows):
        fail(f"only {len(loads)} of {len(stage_rows)} worst-path stages could be analysed")
    data = {name: numpy.array(values) for name, values in columns.items()}
    groups = [("all", "all loads", numpy.ones(len(loads), bool)),
              ("rotator", "rotator and selector nets", data["rotator"] > 0),
              ("other", "other nets", data["rotator"] == 0)]
    groups = [group for group in groups if group[2].sum() >= 2]
    group_shares = {key: shares({name: data[name][mask] for name, _ in PARTS}, data["difference"][mask])
                    for key, _, mask in groups}
    if "rotator" not in group_shares or "other" not in design_shares:
        fail("no load on a rotator or selector net, or none on another net")

    # ------------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------------

    rule = "-" * 118
    labels = dict(PARTS)
    path_nets = sorted({item["net"] for item in loads})
    rotator_count = sum(1 for name in path_nets if nets[name]["rotator"])
    with open(arguments.report, "w") as report:
        def line(text=""):
            report.write(text + "\n")

        def split_table(values, total, group_share, names):
            line(f"{'part':<50} {'mean':>8} {'std':>8} {'share':>8} {'without':>8}")
            line(rule)
            combined = [(labels[name], [name]) for name in names]
            combined += [("C per length, ground and coupling together", ["c_ground", "c_coupling"]),
                         ("global route geometry (C length, R length, cuts)", ["c_length", "r_length", "r_cuts"]),
                         ("estimate's RC values (C and R)", ["c_value", "r_value"])]
            for label, members in combined:
                amount = sum(values[name] for name in members)
                share = sum(group_share[name] for name in members)
                line(f"{label:<50} {amount.mean():8.2f} {amount.std():8.2f} {share:8.3f} {(total - amount).std():8.2f}")
            line()

        line(f"Stage delay on the signal nets of {SHORT_NET:.0f} um or more (routed), global-route estimate with the")
        line(f"flow's RC less the extraction {arguments.extracted}, in ps; probe {probe}.")
        line(f"{len(nets)} nets of the design with {len(every_load)} loads; on the worst setup paths {len(loads)} loads on")
        line(f"{len(path_nets)} nets ({rotator_count} rotator and selector nets). A stage is the driving cell arc and the")
        line("wire to one load, timed by OpenSTA without derate on each parasitics set.")
        for reason, count in sorted(skipped.items()):
            line(f"left out: {count} {reason}")
        for reason, count in sorted(notes.items()):
            line(f"note: {count} {reason}")

        # Check against estimate_fit.py
        line("\n1 Check against estimate_fit.py\n")
        line("Its model (driver resistance times the net's C error plus the Elmore error) with the flow's RC, over")
        line("the design by its net classes (estimated length), and over the worst-path loads of this report\n")
        line(f"{'set':<46} {'loads':>8} {'mean':>8} {'std':>8}")
        line(rule)
        for net_class in ["all", "clock", "rotator", "short", "other"]:
            values = numpy.array([error for _, _, kind, error, *_ in design_rows if net_class in ("all", kind)])
            line(f"{'design, ' + net_class:<46} {len(values):8d} {spread(values)[0]:8.2f} {spread(values)[1]:8.2f}")
        known = ~numpy.isnan(data["fit_error"])
        for title, values in (("design, routed 10 um or more, SPEF", design["difference"]),
                              ("worst paths, tagged geometry", data["fit_error"][known]),
                              ("worst paths, estimate SPEF", data["model"]),
                              ("worst paths, timer", data["difference"])):
            line(f"{title:<46} {len(values):8d} {spread(values)[0]:8.2f} {spread(values)[1]:8.2f}")
        if known.any():
            agreement = float(numpy.max(numpy.abs(data["fit_error"][known] - data["model"][known])))
            line(f"\nLargest difference between the tagged and the SPEF model on one worst-path load: {agreement:.3f} ps")

        # The design's split
        line("\n2 Split over the design\n")
        line(f"The model's difference on every load of the design's nets of {SHORT_NET:.0f} um or more, split into the parts")
        line("of section 6: mean, standard deviation, share of the difference's variance (covariance with the")
        line("difference over its variance; the shares sum to 1) and the standard deviation without the part\n")
        for key, title, mask in design_groups:
            total = design["difference"][mask]
            line(f"{title}: {int(mask.sum())} loads, difference mean {total.mean():.2f} ps, std {total.std():.2f} ps")
            split_table({name: design[name][mask] for name in model_parts}, total, design_shares[key], model_parts)

        # Model against the timer
        line("3 Model against the timer\n")
        line("On the worst-path loads: cell arc against driver resistance times the C error, wire against the")
        line("Elmore error, and the stage\n")
        line(f"{'term':<20} {'timer mean':>11} {'timer std':>10} {'model mean':>11} {'model std':>10} "
             f"{'correlation':>12} {'rest std':>10}")
        line(rule)
        for title, timer_name, model_name in (("cell arc", "cell", "cell_model"), ("wire", "wire", "wire_model"),
                                               ("stage", "difference", "model")):
            timer_values = data[timer_name]
            model_values = data[model_name]
            line(f"{title:<20} {timer_values.mean():11.2f} {timer_values.std():10.2f} {model_values.mean():11.2f} "
                 f"{model_values.std():10.2f} {correlation(timer_values, model_values):12.3f} "
                 f"{(timer_values - model_values).std():10.2f}")
        residual = data["difference"] - data["model"]
        cell_residual = data["cell"] - data["cell_model"]
        line(f"\nThe input slew of the driving arc differs by {data['slew'].mean():.2f} ps on average (std "
             f"{data['slew'].std():.2f} ps). Its correlation with the")
        line(f"timer's excess over the model is {correlation(data['slew'], residual):.3f} on the stage and "
             f"{correlation(data['slew'], cell_residual):.3f} on the cell arc, so a line in the input")
        line(f"slew takes {100 * correlation(data['slew'], cell_residual) ** 2:.0f}% of the cell arc's excess variance.")
        known_path = ~numpy.isnan(data["path_stage"])
        if known_path.any():
            derate = float(numpy.median(data["path_stage"][known_path] / data["extracted_arcs"][known_path]))
            apart = numpy.abs(data["path_stage"][known_path] - derate * data["extracted_arcs"][known_path])
            line(f"Arc delays against the extracted paths: {int((apart <= 0.5).sum())} of {int(known_path.sum())} "
                 f"stages within 0.5 ps at the paths' derate of {derate:.3f} (largest {apart.max():.2f} ps).")

        # Layer values
        line("\n4 Values per layer\n")
        line("Mean extracted C per um of routed wire (ground and coupling, least squares over")
        line(f"{len(fit_nets)} signal nets of {SHORT_NET:.0f} um or more), the estimate's C, mean extracted R per um on the")
        line("driver to load paths (cuts at the kit's value), the estimate's R and the kit's R\n")
        line(f"{'layer':<6} {'ground':>9} {'coupling':>9} {'mean C':>9} {'flow C':>9} {'mean R':>9} {'flow R':>9} "
             f"{'kit R':>9}")
        line(f"{'':<6} {'fF/um':>9} {'fF/um':>9} {'fF/um':>9} {'fF/um':>9} {'ohm/um':>9} {'ohm/um':>9} {'ohm/um':>9}")
        line(rule)
        for index, name in enumerate(WIRE_LAYERS):
            line(f"{name:<6} {mean_ground[index]:9.4f} {mean_coupling[index]:9.4f} {mean_c[index]:9.4f} "
                 f"{flow_c[index]:9.4f} {1000 * mean_r[index]:9.2f} {1000 * flow_r[index]:9.2f} "
                 f"{1000 * kit_r[index]:9.2f}")
        for index, name in enumerate(CUT_LAYERS):
            line(f"{name:<6} {'':>9} {'':>9} {'':>9} {'':>9} {1000 * kit_cut[index]:9.2f} "
                 f"{1000 * flow_cut[index]:9.2f} {1000 * kit_cut[index]:9.2f}")
        line(f"\nNet C less the mean for its routed layers, over the fitted nets: std {fit_error.std():.3f} fF, "
             f"relative std {numpy.std(fit_error / (fit_ground + fit_coupling + 0.01)):.3f}.")
        line(f"A fit that also takes the cuts by cut layer and the pin count leaves a std of {wider_error.std():.3f} fF.")

        # Lengths and cuts
        line("\n5 Nets of the worst paths\n")
        line("Length (um) by layer and cuts by cut layer, summed over the nets: detailed route, guides (layer")
        line("changes for the cuts) and the estimate's own layout of the global route\n")
        line(f"{'class':<28} {'source':<10} " + " ".join(f"{name:>8}" for name in WIRE_LAYERS + CUT_LAYERS))
        line(rule)
        for key, title in (("rotator", "rotator and selector nets"), ("other", "other nets")):
            members = [name for name in path_nets if nets[name]["rotator"] == (key == "rotator")]
            for source in ("routed", "guide", "estimate"):
                lengths = sum((nets[name][source][0] for name in members), numpy.zeros(len(WIRE_LAYERS)))
                cuts = sum((nets[name][source][1] for name in members), numpy.zeros(len(CUT_LAYERS)))
                line(f"{title:<28} {source:<10} " + " ".join(f"{amount:8.0f}" for amount in list(lengths) + list(cuts)))

        # Net capacitance
        line("\nNet capacitance (fF): estimate, extraction and its coupling share, and the estimate's error split")
        line("into the estimate's C per um against the mean, the global route's length and layers at the mean C,")
        line("and the net's extracted ground and coupling C against the mean for its routed layers\n")
        line(f"{'class':<28} {'nets':>6} {'estimate':>9} {'extract':>9} {'coupling':>9} {'error':>9} "
             f"{'value':>9} {'length':>9} {'ground':>9} {'coupl.':>9}")
        line(f"{'':<28} {'':>6} {'mean':>9} {'mean':>9} {'share':>9} {'std':>9} {'std':>9} {'std':>9} "
             f"{'std':>9} {'std':>9}")
        line(rule)
        for key, title in (("all", "all nets"), ("rotator", "rotator and selector nets"), ("other", "other nets")):
            members = [nets[name] for name in path_nets if key == "all" or nets[name]["rotator"] == (key == "rotator")]
            if not members:
                continue
            estimate_c = numpy.array([net["estimate_c"] for net in members])
            extracted_c = numpy.array([net["extracted_c"] for net in members])
            coupled = numpy.array([net["coupling"] for net in members])
            value_part = numpy.array([net["estimate_c"] - net["estimate"][0] @ mean_c for net in members])
            length_part = numpy.array([(net["estimate"][0] - net["routed"][0]) @ mean_c for net in members])
            ground_part = numpy.array([net["routed"][0] @ mean_ground - net["ground"] for net in members])
            coupling_part = numpy.array([net["routed"][0] @ mean_coupling - net["coupling"] for net in members])
            line(f"{title:<28} {len(members):6d} {estimate_c.mean():9.2f} {extracted_c.mean():9.2f} "
                 f"{coupled.sum() / extracted_c.sum():9.3f} {(estimate_c - extracted_c).std():9.2f} "
                 f"{value_part.std():9.2f} {length_part.std():9.2f} {ground_part.std():9.2f} {coupling_part.std():9.2f}")

        # Resistance to the load
        line("\nResistance from driver to load (ohm): estimate and extraction, and the error split into the")
        line("estimate's R per um and per cut against the mean, the global route's length and layers, its cuts,")
        line("and the extraction against the mean R of the routed path\n")
        line(f"{'class':<28} {'loads':>6} {'estimate':>9} {'extract':>9} {'error':>9} {'error':>9} {'value':>9} "
             f"{'length':>9} {'cuts':>9} {'rest':>9}")
        line(f"{'':<28} {'':>6} {'mean':>9} {'mean':>9} {'mean':>9} {'std':>9} {'std':>9} {'std':>9} "
             f"{'std':>9} {'std':>9}")
        line(rule)
        for key, title, mask in groups:
            estimate_r = numpy.array([item["estimate_r"] for item in loads])[mask] * 1000
            extracted_r = numpy.array([item["extracted_r"] for item in loads])[mask] * 1000
            line(f"{title:<28} {int(mask.sum()):6d} {estimate_r.mean():9.1f} {extracted_r.mean():9.1f} "
                 f"{(estimate_r - extracted_r).mean():9.1f} {(estimate_r - extracted_r).std():9.1f} "
                 + " ".join(f"{data[name][mask].std():9.1f}" for name in
                            ("r_value_ohm", "r_length_ohm", "r_cuts_ohm", "r_rest_ohm")))
        line("\nDriver to load length (um) by layer and cuts by cut layer, summed over the worst-path loads\n")
        line(f"{'source':<28} " + " ".join(f"{name:>8}" for name in WIRE_LAYERS + CUT_LAYERS))
        line(rule)
        for source in ("routed_path", "estimate_path"):
            lengths = sum((item[source][0] for item in loads), numpy.zeros(len(WIRE_LAYERS)))
            cuts = sum((item[source][1] for item in loads), numpy.zeros(len(CUT_LAYERS)))
            line(f"{source.split('_')[0]:<28} " + " ".join(f"{amount:8.0f}" for amount in list(lengths) + list(cuts)))

        # Split of the stage difference
        line("\n6 Split of the worst-path stage difference\n")
        line("Each load's stage difference (timer, estimate less extraction) in parts that add up to it. The C parts")
        line("are the driver resistance plus the load's share of the wire resistance times the net's C error, the R")
        line("parts the load's effective C times its resistance error, and the spread the change in how the C lies")
        line("along the net; the last part is the timer's difference less the model's.\n")
        for key, title, mask in groups:
            total = data["difference"][mask]
            line(f"{title}: {int(mask.sum())} loads, difference mean {total.mean():.2f} ps, std {total.std():.2f} ps")
            split_table({name: data[name][mask] for name, _ in PARTS}, total, group_shares[key],
                        [name for name, _ in PARTS])

        # Examples
        order = numpy.argsort(-numpy.abs(data["difference"]))[:EXAMPLES]
        line(f"7 Examples\n\nThe {len(order)} worst-path loads with the largest stage difference (lengths in um, C in fF, R in ohm,")
        line("delays in ps)\n")
        for index in order:
            item = loads[index]
            net = nets[item["net"]]
            line(f"{item['net']}  {item['driver']} to {item['load']}  (endpoint {item['endpoint']})")
            for source in ("routed", "guide", "estimate"):
                lengths, cuts = net[source]
                text = " ".join(f"{name} {amount:.1f}" for name, amount in zip(WIRE_LAYERS, lengths) if amount > 0.05)
                text += "; cuts " + " ".join(f"{name} {amount:.0f}" for name, amount in zip(CUT_LAYERS, cuts) if amount)
                line(f"    {source:<9} {text}")
            line(f"    C estimate {net['estimate_c']:.2f}, extracted {net['extracted_c']:.2f} (coupling "
                 f"{net['coupling']:.2f}, {100 * net['coupling'] / net['extracted_c']:.0f}%), pins {net['pin_c']:.2f}, "
                 f"{net['fanout']} loads; R to load estimate {1000 * item['estimate_r']:.0f}, "
                 f"extracted {1000 * item['extracted_r']:.0f}; driver {1000 * item['drive']:.0f}")
            line(f"    stage estimate {item['estimate_cell']:.2f} + {item['estimate_wire']:.2f}, extracted "
                 f"{item['extracted_cell']:.2f} + {item['extracted_wire']:.2f}, difference "
                 f"{data['difference'][index]:+.2f}; input slew {item['estimate_slew']:.1f} against "
                 f"{item['extracted_slew']:.1f}")
            line("    parts " + ", ".join(f"{name} {data[name][index]:+.2f}" for name, _ in PARTS))
            line()

        # Each load
        line("8 Each worst-path load\n")
        line("Stage difference and its parts (ps), G for a rotator or selector net\n")
        names = [name for name, _ in PARTS]
        line(f"{'load':<58} {'diff':>7} " + " ".join(f"{name[:8]:>8}" for name in names))
        line("-" * (68 + 9 * len(names)))
        for index, item in enumerate(loads):
            line(f"{item['load'][:58]:<58} {data['difference'][index]:7.2f} "
                 + " ".join(f"{data[name][index]:8.2f}" for name in names) + ("  G" if item["rotator"] else ""))

    # Headline
    def largest(table):
        name = max(table, key=table.get)
        return f"{labels[name]} {100 * table[name]:.0f}%"

    other = design["difference"][design["rotator"] == 0]
    print(f"stage_cause: design other nets {len(other)} loads, std {other.std():.2f} ps, largest part "
          f"{largest(design_shares['other'])}; worst paths {len(loads)} loads on {len(path_nets)} nets, std "
          f"{data['difference'].std():.2f} ps (model {data['model'].std():.2f}), largest part {largest(group_shares['all'])} "
          f"(std {data[max(group_shares['all'], key=group_shares['all'].get)].std():.2f} ps), C per length "
          f"{100 * (group_shares['all']['c_ground'] + group_shares['all']['c_coupling']):.0f}%; "
          f"rotator and selector nets {largest(group_shares['rotator'])}")


if __name__ == "__main__":
    main()
