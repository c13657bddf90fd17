#!/usr/bin/env python3
# ==============================================================================
# fourstate.py : four-state reset simulation in Icarus Verilog
# ==============================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

import icarus_bench  # noqa: E402

if __name__ == "__main__":
    icarus_bench.main("fourstate", os.path.join(HERE, "fourstate_tb.sv"), "fourstate_tb")
