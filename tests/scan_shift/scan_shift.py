#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan shift simulation through every chain
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
ICG_SIZES = ["x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"]
PERIOD_NS = 10
EXTRA_CYCLES = 64


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, clock, instance = line.split("\t")[:4]
            chains.setdefault(int(chain), []).append((int(position), clock, instance))
    return {chain: [item for item in sorted(members)] for chain, members in chains.items()}


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def write_models(work):
    """Kit models for every flavour, ICGs swapped for the own model."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    paths = []
    for name in KIT_MODELS:
        with open(os.path.join(kit, name)) as handle:
            text = handle.read()
        text = re.sub(r"module ICG\w+ .*?endmodule", "", text, flags=re.S)
        # Flop outputs get 10 ps, so that a clock edge that reaches two flops
        # through different numbers of zero-delay buffers never races the data.
        text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
        for flavour in FLAVOURS:
            if flavour == "R":
                variant = text
            else:
                variant = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
                # UDPs are shared, so only the R copy defines them.
                variant = re.sub(r"primitive .*?endprimitive", "", variant, flags=re.S)
            path = os.path.join(work, name.replace("_RVT_", "_%s_" % flavour))
            with open(path, "w") as handle:
                handle.write(variant)
            paths.append(path)
    wrappers = ["`timescale 1ns/10ps"]
    for flavour in FLAVOURS:
        for size in ICG_SIZES:
            wrappers.append(
                "module ICG%s_ASAP7_75t_%s (output GCLK, input ENA, input SE, input CLK);\n"
                "    scan_shift_icg model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                "endmodule" % (size, flavour))
    path = os.path.join(work, "icg_wrappers.v")
    with open(path, "w") as handle:
        handle.write("\n".join(wrappers) + "\n")
    paths.append(path)
    paths.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "icg_model.v"))
    return paths


# ------------------------------------------------------------------------------
# Netlist copy with one link cut
# ------------------------------------------------------------------------------

def cut_link(netlist, chains, cut, work):
    chain, position = (int(value) for value in cut.split(":"))
    instance = chains[chain][position][2]
    with open(netlist) as handle:
        text = handle.read()
    name = re.escape("\\" + instance) + r"\s" if re.search(r"[\[\]$.]", instance) else re.escape(instance) + r"\s"
    match = re.search(r"\b\w+\s+" + name + r"\s*\((.*?)\);", text, flags=re.S)
    if not match:
        sys.exit("scan_shift: %s not found in %s" % (instance, netlist))
    body = match.group(1)
    cut_body, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
    if count != 1:
        sys.exit("scan_shift: %s has no SI connection" % instance)
    text = text[:match.start(1)] + cut_body + text[match.end(1):]
    path = os.path.join(work, "cut_" + os.path.basename(netlist))
    with open(path, "w") as handle:
        handle.write(text)
    print("scan_shift: chain %d cut at %s/SI" % (chain, instance))
    return path


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def read_ports(netlist, top):
    """Top ports as (direction, name, width, bit-blasted)."""
    with open(netlist) as handle:
        text = handle.read()
    start = text.index("module %s" % top)
    end = text.index("endmodule", start)
    ports = {}
    pattern = r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?)([A-Za-z_]\w*)(?:\[(\d+)\])?\s*;"
    for direction, msb, lsb, escaped, name, bit in re.findall(pattern, text[start:end], flags=re.M):
        if bit:
            width = max(ports.get(name, (direction, 0, True))[1], int(bit) + 1)
            ports[name] = (direction, width, True)
        else:
            ports[name] = (direction, int(msb) + 1 if msb else 1, False)
    return ports


def write_bench(ports, chains, top, work):
    lengths = [len(chains[index]) for index in range(len(chains))]
    cycles = max(lengths) + EXTRA_CYCLES
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, width, blasted) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        init = " = 0" if direction == "input" else ""
        lines.append("    %s [%d:0] %s%s;" % (kind, width - 1, name, init))
        if blasted:
            for bit in range(width):
                connections.append("        .\\%s[%d] (%s[%d])" % (name, bit, name, bit))
        else:
            connections.append("        .%s(%s)" % (name, name))
    lines += ["", "    %s dut (" % top, ",\n".join(connections), "    );", ""]
    lines += [
        "    integer lengths [0:%d];" % (len(lengths) - 1),
        "    reg [31:0] lfsr [0:%d];" % (len(lengths) - 1),
        "    reg sent [0:%d][0:%d];" % (len(lengths) - 1, cycles),
        "    integer errors [0:%d];" % (len(lengths) - 1),
        "    integer chain, cycle, total;",
        "    reg expected;",
        "",
        "    initial begin",
    ]
    for index, length in enumerate(lengths):
        lines.append("        lengths[%d] = %d;" % (index, length))
    lines += [
        "        for (chain = 0; chain < %d; chain = chain + 1) begin" % len(lengths),
        "            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0101);",
        "            errors[chain] = 0;",
        "        end",
        "        scan_en = 1;",
        "        in_rst_n = 1;",
        "        core_rst_n = 1;",
        "        for (cycle = 1; cycle <= %d; cycle = cycle + 1) begin" % cycles,
        "            for (chain = 0; chain < %d; chain = chain + 1) begin" % len(lengths),
        "                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};",
        "                scan_in[chain] = lfsr[chain][0];",
        "                sent[chain][cycle] = lfsr[chain][0];",
        "            end",
        "            #(%d);" % (PERIOD_NS // 2),
        "            core_clk = 1;",
        "            in_clk = 1;",
        "            #(%d);" % (PERIOD_NS // 2),
        "            core_clk = 0;",
        "            in_clk = 0;",
        "            // Each SDFH inverts, so a chain of odd length returns the complement.",
        "            for (chain = 0; chain < %d; chain = chain + 1) begin" % len(lengths),
        "                if (cycle >= lengths[chain]) begin",
        "                    expected = sent[chain][cycle - lengths[chain] + 1] ^ lengths[chain][0];",
        "                    if (scan_out[chain] !== expected) errors[chain] = errors[chain] + 1;",
        "                end",
        "            end",
        "        end",
        "        total = 0;",
        "        for (chain = 0; chain < %d; chain = chain + 1) begin" % len(lengths),
        "            $display(\"chain %0d length %0d mismatches %0d\", chain, lengths[chain], errors[chain]);",
        "            total = total + errors[chain];",
        "        end",
        "        if (total == 0) $display(\"SCAN SHIFT PASS\");",
        "        else $display(\"SCAN SHIFT FAIL %0d mismatches\", total);",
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
# Run
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="stripe_splitter")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut", help="CHAIN:POSITION, ties that flop's SI low")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(16)):
        sys.exit("scan_shift: %d chains in %s, 16 expected" % (len(chains), args.chains))
    netlist = cut_link(args.netlist, chains, args.cut, args.work) if args.cut else args.netlist
    ports = read_ports(netlist, args.top)
    bench = write_bench(ports, chains, args.top, args.work)
    models = write_models(args.work)

    binary = os.path.join(args.work, "scan_shift.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, netlist]
                   + args.macro + models, check=True,
                   stderr=open(os.path.join(args.work, "iverilog.log"), "w"))
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(args.work, "vvp.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(result.stdout, end="")
    if "SCAN SHIFT PASS" not in result.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
