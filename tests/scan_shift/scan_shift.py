#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan shift simulation through every chain
# ==============================================================================

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

CHAINS = 16
PERIOD_NS = 10
EXTRA_CYCLES = 64
SEED = 20240101

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print("scan_shift: FAIL: " + message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# ------------------------------------------------------------------------------
# Chain order file
# ------------------------------------------------------------------------------

def read_chains(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d has %d fields, 6 expected" % (path, number, len(fields)))
            chain, position, clock, instance = fields[:4]
            rows.setdefault(int(chain), []).append((int(position), clock, plain(instance)))

    if sorted(rows) != list(range(CHAINS)):
        fail("%s holds chains %s, 0 to %d expected" % (path, sorted(rows), CHAINS - 1))
    chains = []
    seen = set()
    for index in range(CHAINS):
        members = sorted(rows[index])
        if [position for position, _, _ in members] != list(range(len(members))):
            fail("chain %d positions are not 0 to %d in order" % (index, len(members) - 1))
        clocks = {clock for _, clock, _ in members}
        if len(clocks) != 1:
            fail("chain %d mixes clocks %s" % (index, sorted(clocks)))
        instances = [instance for _, _, instance in members]
        repeated = seen.intersection(instances)
        if repeated or len(set(instances)) != len(instances):
            fail("chain %d repeats flops %s" % (index, sorted(repeated)[:5]))
        seen.update(instances)
        chains.append({"clock": clocks.pop(), "flops": instances})
    return chains


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b" % re.escape(top), text, flags=re.M)
    if not match:
        fail("module %s not found in %s" % (top, path))
    end = text.index("endmodule", match.end())

    instances = {}
    pattern = r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\("
    for found in re.finditer(pattern, text[match.start():end], flags=re.M):
        cell, name = found.groups()
        if cell in KEYWORDS:
            continue
        token = name + " " if name.startswith("\\") else name
        instances[plain(name)] = (cell, token, match.start() + found.start())

    ports = {}
    pattern = r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([A-Za-z_]\w*)(?:\[(\d+)\])?\s*;"
    for direction, msb, _, name, bit in re.findall(pattern, text[match.start():end], flags=re.M):
        if bit:
            width = max(ports.get(name, (direction, 0, True))[1], int(bit) + 1)
            ports[name] = (direction, width, True)
        else:
            ports[name] = (direction, int(msb) + 1 if msb else 1, False)
    return text, instances, ports


def check_flops(chains, instances):
    listed = set()
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            if flop not in instances:
                fail("chain %d position %d: %s is not in the netlist" % (index, position, flop))
            if not instances[flop][0].startswith("SDFH"):
                fail("chain %d position %d: %s is a %s" % (index, position, flop, instances[flop][0]))
            listed.add(flop)
    scan_flops = {name for name, (cell, _, _) in instances.items() if cell.startswith("SDFH")}
    missing = sorted(scan_flops - listed)
    if missing:
        fail("%d scan flops are in no chain: %s" % (len(missing), missing[:5]))


# A link is cut by tying one flop's SI low, whatever buffers feed it.
def cut_link(text, chains, instances, cut, work, netlist):
    try:
        chain, position = (int(value) for value in cut.split(":"))
        flop = chains[chain]["flops"][position]
    except (ValueError, IndexError):
        fail("--cut %s names no flop" % cut)
    start = instances[flop][2]
    end = text.index(");", start)
    body, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        fail("%s has %d SI connections" % (flop, count))
    path = os.path.join(work, "cut_" + os.path.basename(netlist))
    with open(path, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print("scan_shift: chain %d cut at position %d, %s/SI tied low" % (chain, position, flop))
    return path


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def write_models(work, instances):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    paths = []
    for name in KIT_MODELS:
        with open(os.path.join(kit, name)) as handle:
            text = handle.read()

        # Flop outputs get 10 ps, so that a clock edge that reaches two flops
        # through different numbers of zero-delay buffers and gates never races
        # the data.
        text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)

        for flavour in FLAVOURS:
            variant = text
            if flavour != "R":
                variant = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, variant)
                variant = re.sub(r"primitive .*?endprimitive", "", variant, flags=re.S)
            path = os.path.join(work, name.replace("_RVT_", "_%s_" % flavour))
            with open(path, "w") as handle:
                handle.write(variant)
            paths.append(path)

    # Taps, fillers and decaps have no logic
    cells = sorted({cell for cell, _, _ in instances.values() if PHYSICAL_ONLY.match(cell)})
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as handle:
        for cell in cells:
            handle.write("module %s;\nendmodule\n" % cell)
    paths.append(path)
    return paths


# ------------------------------------------------------------------------------
# Pattern and testbench
# ------------------------------------------------------------------------------

def make_pattern(cycles):
    generator = random.Random(SEED)
    return [None] + [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]


def write_bench(ports, chains, instances, pattern, top, work):
    cycles = len(pattern) - 1
    first_state = max(len(chain["flops"]) for chain in chains)

    memory = os.path.join(work, "pattern.mem")
    with open(memory, "w") as handle:
        for bits in pattern[1:]:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, width, blasted) in sorted(ports.items()):
        if direction == "input":
            lines.append("    reg  [%d:0] %s = 0;" % (width - 1, name))
        else:
            lines.append("    wire [%d:0] %s;" % (width - 1, name))
        if blasted:
            for bit in range(width):
                connections.append("        .\\%s[%d] (%s[%d])" % (name, bit, name, bit))
        else:
            connections.append("        .%s(%s)" % (name, name))
    lines += ["", "    %s dut (" % top, ",\n".join(connections), "    );", ""]

    lines += [
        "    reg [%d:0] pattern [1:%d];" % (CHAINS - 1, cycles),
        "    integer cycle;",
        "",
        "    initial begin",
        "        $readmemb(\"%s\", pattern);" % os.path.abspath(memory),
        "        scan_en = 1;",
        "        in_rst_n = 1;",
        "        core_rst_n = 1;",
        "        for (cycle = 1; cycle <= %d; cycle = cycle + 1) begin" % cycles,
        "            scan_in = pattern[cycle];",
        "            #%d;" % (PERIOD_NS // 2),
        "            core_clk = 1;",
        "            in_clk = 1;",
        "            #%d;" % (PERIOD_NS // 2 - 1),
        "            $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out);",
        "            if (cycle >= %d) begin" % first_state,
    ]
    for index, chain in enumerate(chains):
        bits = ",\n                    ".join("dut.%s.QN" % instances[flop][1] for flop in chain["flops"])
        lines.append("                $display(\"STATE %%0d %d %%b\", cycle, {\n                    %s});"
                     % (index, bits))
    lines += [
        "            end",
        "            #1;",
        "            core_clk = 0;",
        "            in_clk = 0;",
        "        end",
        "        $display(\"SHIFT DONE\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ------------------------------------------------------------------------------
# Checks on the simulation output
# ------------------------------------------------------------------------------

def bit(value):
    return int(value) if value in "01" else None


# Each SDFH stage inverts, so the flop at position p holds the bit sent p
# cycles earlier, inverted p + 1 times.
def expected(pattern, chain, cycle, stages):
    return pattern[cycle - stages + 1][chain] ^ (stages & 1)


def apparent_length(pattern, chain, outputs, cycles):
    for stages in range(1, cycles - 15):
        for inversion in (0, 1):
            if all(outputs[cycle] == pattern[cycle - stages + 1][chain] ^ inversion
                   for cycle in range(stages, cycles + 1)):
                return stages, inversion
    return None


def check_output(log, chains, pattern):
    cycles = len(pattern) - 1
    shifts = {}
    states = {}
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["SHIFT"] and len(fields) == 4:
            shifts[int(fields[1])] = (fields[2][::-1], fields[3][::-1])
        elif fields[:1] == ["STATE"] and len(fields) == 4:
            states[(int(fields[1]), int(fields[2]))] = fields[3]
    if "SHIFT DONE" not in log or sorted(shifts) != list(range(1, cycles + 1)):
        return [(None, "the simulation stopped after %d of %d shifts" % (len(shifts), cycles))]

    problems = []
    for cycle, (applied, _) in shifts.items():
        if [bit(value) for value in applied] != pattern[cycle]:
            problems.append((None, "shift %d applied %s, not the pattern" % (cycle, applied[::-1])))
            break

    print("%5s  %-8s  %6s  %12s  %7s  %14s" % ("chain", "clock", "flops", "port errors", "unknown", "flop errors"))
    for index, chain in enumerate(chains):
        stages = len(chain["flops"])
        outputs = {cycle: bit(shifts[cycle][1][index]) for cycle in shifts}
        compared = range(stages, cycles + 1)
        unknown = sum(outputs[cycle] is None for cycle in compared)
        port_errors = sum(outputs[cycle] != expected(pattern, index, cycle, stages) for cycle in compared)

        flop_errors = 0
        flop_checks = 0
        wrong = set()
        for (cycle, chain_index), values in sorted(states.items()):
            if chain_index != index:
                continue
            if len(values) != stages:
                problems.append((index, "chain %d shows %d flop states, %d expected" % (index, len(values), stages)))
                break
            for position, value in enumerate(values):
                flop_checks += 1
                if bit(value) != expected(pattern, index, cycle, position + 1):
                    flop_errors += 1
                    wrong.add(position)
        if flop_checks == 0:
            problems.append((index, "chain %d has no flop states" % index))

        print("%5d  %-8s  %6d  %5d of %4d  %7d  %6d of %5d"
              % (index, chain["clock"], stages, port_errors, len(compared), unknown, flop_errors, flop_checks))

        if port_errors or unknown:
            message = "chain %d: %d of %d bits at scan_out[%d] wrong, %d unknown" % (
                index, port_errors, len(compared), index, unknown)
            found = apparent_length(pattern, index, outputs, cycles)
            if found and found != (stages, stages & 1):
                message += ", output behaves as %d stages%s, %d listed" % (
                    found[0], " with an extra inversion" if found[1] != found[0] & 1 else "", stages)
            elif not found:
                message += ", output follows scan_in[%d] at no length" % index
            problems.append((index, message))
        if flop_errors:
            first = min(wrong)
            problems.append((index, "chain %d: %d flops hold wrong bits, first at position %d (%s)" % (
                index, len(wrong), first, chain["flops"][first])))
    return problems


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def run(command, log, timeout):
    start = time.time()

    # The tool runs in its own process group, so that a time-out also ends
    # the compiler stages that iverilog starts.
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail("%s timed out after %d s" % (os.path.basename(command[0]), timeout))
    with open(log, "w") as handle:
        handle.write(stdout + stderr)
    print("scan_shift: %s took %.0f s" % (os.path.basename(command[0]), time.time() - start))
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="stripe_splitter")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut", help="CHAIN:POSITION, ties that flop's SI low")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    for path in [args.netlist, args.chains] + args.macro:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    os.makedirs(args.work, exist_ok=True)

    # Netlist and chain order
    chains = read_chains(args.chains)
    text, instances, ports = read_netlist(args.netlist, args.top)
    check_flops(chains, instances)
    for name in ("scan_in", "scan_out"):
        if ports.get(name, (None, 0))[1] != CHAINS:
            fail("%s is not %d bits wide in %s" % (name, CHAINS, args.netlist))
    netlist = args.netlist
    if args.cut:
        netlist = cut_link(text, chains, instances, args.cut, args.work, args.netlist)

    # Build
    cycles = max(len(chain["flops"]) for chain in chains) + EXTRA_CYCLES
    pattern = make_pattern(cycles)
    bench = write_bench(ports, chains, instances, pattern, args.top, args.work)
    models = write_models(args.work, instances)
    compiler = shutil.which("iverilog")
    if not compiler:
        fail("iverilog is not on PATH")
    binary = os.path.join(args.work, "scan_shift.vvp")
    result = run([compiler, "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, netlist]
                 + args.macro + models, os.path.join(args.work, "iverilog.log"), args.timeout)
    if result.returncode != 0:
        print("\n".join(result.stderr.splitlines()[-10:]))
        fail("iverilog exited with %d" % result.returncode)

    # Icarus before version 13 leaves the kit's delayed timing-check nets
    # undriven, so every flop would hold X.
    if "will not be driven" in result.stderr:
        fail("iverilog leaves the cells' delayed_* nets undriven, Icarus 13 or later is needed")

    # Simulate
    simulator = os.path.join(os.path.dirname(compiler), "vvp")
    result = run([simulator, "-n", binary], os.path.join(args.work, "vvp.log"), args.timeout)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        fail("vvp exited with %d" % result.returncode)

    problems = check_output(result.stdout, chains, pattern)
    for _, message in problems:
        print("scan_shift: " + message)
    if problems:
        broken = sorted({index for index, _ in problems if index is not None})
        fail("broken chains: %s" % (" ".join(str(index) for index in broken) or "none, the run is incomplete"))
    flops = sum(len(chain["flops"]) for chain in chains)
    print("scan_shift: PASS, %d chains, %d flops, %d shifts" % (CHAINS, flops, cycles))


if __name__ == "__main__":
    main()
