#!/usr/bin/env python3
# ==============================================================================
# restart_fill.py : trk_fill through a window restart, in Icarus Verilog
# ==============================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

import icarus_bench  # noqa: E402

if __name__ == "__main__":
    icarus_bench.main("restart_fill", os.path.join(HERE, "restart_fill_tb.sv"), "restart_fill_tb")
