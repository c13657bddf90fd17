#!/usr/bin/env python3
# ==============================================================================
# fourstate.py : four-state reset simulation in Icarus Verilog
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "fourstate_tb.sv")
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


def fail(reason):
    print("FOURSTATE FAIL: %s" % reason)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(HERE)),
                        help="folder that holds the design file and the RTL")
    parser.add_argument("--design", default="design.json", help="design file, relative to the root")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Sources
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.root, args.design)) as handle:
        design = json.load(handle)
    defines = ["-D%s=%s" % item for item in (design.get("defines") or {}).items()]
    sources = [os.path.join(args.root, name) for name in design["files"] + [MACRO_MODEL]]
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the clock-gate cell model cannot be found")
    kit_cells = os.path.join(os.environ["FLOW_HOME"], KIT_CELLS)
    for path in sources + [BENCH, kit_cells]:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail("%s is not on PATH" % tool)

    # Compile
    binary = os.path.join(args.work, "fourstate.vvp")
    result = run(["iverilog", "-g2012", "-o", binary, "-s", "fourstate_tb"] + defines + [BENCH] + sources
                 + ["-l", kit_cells], os.path.join(args.work, "iverilog.log"))
    unexpected = [line for line in (result.stdout + result.stderr).splitlines()
                  if line.strip() and not any(re.search(pattern, line) for pattern in ACCEPTED)]
    if result.returncode != 0 or unexpected:
        print("\n".join(unexpected[:20]))
        fail("iverilog exit %d, %d unexpected lines" % (result.returncode, len(unexpected)))

    # Simulate
    result = run(["vvp", "-n", binary], os.path.join(args.work, "vvp.log"), TIMEOUT_S)
    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if line.startswith("fourstate:")))
    verdicts = [line for line in lines if line.startswith("FOURSTATE")]
    if result.returncode != 0:
        fail("vvp exit %d" % result.returncode)
    if verdicts != ["FOURSTATE PASS"]:
        fail("bench verdict %s" % (verdicts or "missing"))
    print("FOURSTATE PASS")


if __name__ == "__main__":
    main()
