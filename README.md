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
OpenROAD flow, with full scan in 16 chains and two clock trees.

The picture shows the final database of run F3, drawn by `make picture`:
banks in black, RVT cells in blue, LVT in orange, SLVT in red, clock cells in
green and hold delay cells in violet.

![Layout of run F3](doc/layout.png)

## Status

The block is **not signed off**. `make signoff` ran end to end on the
full-size design (run X3, commit f98d1cb, on the final database of run F3:
12 lanes, 63,011 placed cells with taps, eight banks, core 172.80 um by
114.48 um). The sign-off command gave SIGNOFF FAIL with one failing check:
the static IR drop at the banks, 3.17% on VDD and 2.81% on VSS against
2.5%. Every other check passed in both modes at SS, TT and FF, among them
slack, clocks, electrical, drc, lvs, equiv, rtl, gatesim, crossings,
coverage and mutants. Of the project's scripts, the scan shift simulation,
the four-state run and the floorplan, chain and SLVT check pass; the
global-route correlation (47.5% against 95%) and one stage margin miss.
Each miss stands in `signoff/pending`, and the run records in `runs/` give
the causes.

## Targets and results

The table compares the specification's targets with the measured results.

| Target | Limit | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Cells at first synthesis | about 50,000, LANES 12 to 16 | 57,956 at 12 lanes | S1 | 5ecfcc9 |
| Track latency | at most 15 cycles | 12 | X3 | f98d1cb |
| Row of 4,096 beams | at most 342 cycles | 342 | X3 | f98d1cb |
| Line and branch coverage | 90% | 100%, 100% | X3 | f98d1cb |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | X3 | f98d1cb |
| Setup, func, SS | 0 ps at 1.0 GHz and 800 MHz | +25.3 ps | X3 | f98d1cb |
| Hold, both modes, FF | 0 ps | +5.4 ps | X3 | f98d1cb |
| Clock pin slew at TT | at most 60 ps | 33.7 ps | X3 | f98d1cb |
| DRC, LVS, equivalence | pass | pass | X3 | f98d1cb |
| Static IR drop | at most 2.5% | 3.17% VDD, 2.81% VSS | X3 | f98d1cb |
| Utilization (cells, taps, banks) | 52% | 52.9% | F3 | f9f0be7 |
| SLVT share | at most 32% | 22.4% | F3 | f9f0be7 |
| Scan | 16 chains, one domain each | 16 chains of 340 or 341, shift passes | F3 | f9f0be7 |
| Four-state reset run | no unknown control output | pass | X3 | f98d1cb |
| Correlation, worst 1,000 endpoints | 95% within 20 ps | 47.5% | F3 | f9f0be7 |

Power and the figures on the banks rest on their typical-only view and are
estimates. The layout picture above is of run F3.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the bank macro's simulation model |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the directed-case generator |
| `tests/` | directed cases (written by the generator), CI and sign-off steps, four-state and scan shift simulations |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the report scripts in `flow/report/` |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface definition, design review, verification and the layout picture |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: the `signoff` command, which is the
project's sign-off and the only source of a SIGNOFF PASS, Yosys with its
built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout,
Python 3 and GNU make. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and no file of it is copied into the project.

## Use

The test command, which `.ci/run` calls, is

    make test

It runs the model's self-test, checks that the directed cases are exactly
what the generator writes, runs the four-state reset simulation and its
seen-to-fail copy, runs `signoff run signoff/stripe_splitter.toml --only
lock,design,bench,coverage,mutants` beside the flow, takes the flow through
placement with its stage checks and the floorplan and scan target check,
and runs `signoff run --early` on the placed database.

`make place`, `make cts`, `make groute`, `make droute`, `make finish`, `make
gds` and `make views` run the flow to each stage. A stage runs again only
when the content of its scripts, settings, constraints or the stage before
it changes. `make signoff` rebuilds to GDS and runs the sign-off command in
both modes and at SS, TT and FF, and then the project's own scripts: the
scan shift simulation and its seen-to-fail copy, the four-state simulation,
the floorplan, scan chain and SLVT targets on the final database, clock
skew, the global-route correlation, the stage margins and the RC fit.
`build/` is the output folder; `make signoff` takes about three hours on 8
threads.
