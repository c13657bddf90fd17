<!-- ======================================================================== -->
<!-- README.md : stripe_splitter block overview and status                     -->
<!-- ======================================================================== -->

# stripe_splitter

The stripe splitter is one rasterizer slice of a multi-beam mask writer's data
path. It takes 8-bit dose pixels from the decompressor on an 800 MHz ingress
clock, keeps a 256 by 32 pixel window of the stripe in eight two-clock SRAM
banks, and on a 1.0 GHz core clock samples 12 beam positions a cycle by
bilinear interpolation, sending 4-bit gray levels to the blanking-plate
serializer. It is hardened flat in ASAP7 by the project's own Yosys and
OpenROAD flow.

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and results

TARGETS_TABLE

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the bank macro's simulation model |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the directed-case generator |
| `tests/cases/` | directed cases written by the generator |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface definition and design review |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: the `signoff` command, which is the
project's sign-off and the only source of a SIGNOFF PASS, Yosys with its
built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and GNU make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which `.ci/run` calls, is

    make test

It runs the model's self-test, checks that the directed cases are exactly what
the generator writes, runs `signoff run signoff/stripe_splitter.toml --only
lock,design,bench,mutants`, takes the flow through placement with its stage
checks and the floorplan check, and runs `signoff run --early` on the placed
database. `make place`, `make cts`, `make route`, `make finish` and `make
signoff` run the flow stages and the full sign-off; `build/` is the output
folder.
