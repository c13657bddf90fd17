#!/usr/bin/env python3
# ==============================================================================
# icarus_bench.py : runs one of the project's own RTL benches in Icarus Verilog
# ==============================================================================
#
# The bench instantiates stripe_splitter and prints lines that start with its
# name and a last verdict line, NAME PASS or NAME FAIL, with NAME in capitals.
# The run passes only when the compile is clean, the simulation ends by itself
# and the one verdict line is NAME PASS.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# The benches include splitter_dut.svh from this folder.
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
MACRO_MODEL = "rtl/macros/fakeregfile_128x64.sv"
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
TIMEOUT_S = 300

# Icarus reports these and simulates on. The first widens an always_comb
# sensitivity list, the second is in the specify blocks of the kit cells,
# which are not simulated.
ACCEPTED = [
    r"sorry: constant selects in always_\* processes are not fully supported",
    r"sorry: ifnone with an edge-sensitive path is not supported",
]


def main(name, bench, top):
    """Compiles BENCH with the RTL of the design file, runs TOP and judges it."""
    verdict = name.upper()

    def fail(reason):
        print("%s FAIL: %s" % (verdict, reason))
        sys.exit(1)

    def run(command, log, timeout=None):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        except FileNotFoundError:
            fail("%s not found" % command[0])
        except subprocess.TimeoutExpired:
            fail("%s timed out after %d s" % (command[0], timeout))
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        return result

    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT, help="folder that holds the design file and the RTL")
    parser.add_argument("--design", default="design.json", help="design file, relative to the root")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Sources
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.root, args.design)) as handle:
        design = json.load(handle)
    defines = ["-D%s=%s" % item for item in (design.get("defines") or {}).items()]
    sources = [os.path.join(args.root, path) for path in design["files"] + [MACRO_MODEL]]
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the clock-gate cell model cannot be found")
    kit_cells = os.path.join(os.environ["FLOW_HOME"], KIT_CELLS)
    for path in sources + [bench, kit_cells]:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail("%s is not on PATH" % tool)

    # Compile
    binary = os.path.join(args.work, name + ".vvp")
    result = run(["iverilog", "-g2012", "-o", binary, "-s", top, "-I", HERE] + defines + [bench] + sources
                 + ["-l", kit_cells], os.path.join(args.work, "iverilog.log"))
    unexpected = [line for line in (result.stdout + result.stderr).splitlines()
                  if line.strip() and not any(re.search(pattern, line) for pattern in ACCEPTED)]
    if result.returncode != 0 or unexpected:
        print("\n".join(unexpected[:20]))
        fail("iverilog exit %d, %d unexpected lines" % (result.returncode, len(unexpected)))

    # Simulate
    result = run(["vvp", "-n", binary], os.path.join(args.work, "vvp.log"), TIMEOUT_S)
    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if line.startswith(name + ":")))
    verdicts = [line for line in lines if line.startswith(verdict)]
    if result.returncode != 0:
        fail("vvp exit %d" % result.returncode)
    if verdicts != [verdict + " PASS"]:
        fail("bench verdict %s" % (verdicts or "missing"))
    print(verdict + " PASS")
