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

The picture shows the final database of run F1, drawn by `make picture`:
banks in black, RVT cells in blue, LVT in orange, SLVT in red, clock cells in
green and hold delay cells in violet.

![Layout of run F1](doc/layout.png)

## Status

The block is **not signed off**. The full-size design (12 lanes, 62,073
placed cells with taps, eight banks) has been taken to GDS once (run F1),
and the sign-off command ran on it in both modes at SS, TT and FF (run X1,
SIGNOFF FAIL). Setup is met in both modes at every corner, and lvs, equiv,
rtl, crossings, structure, grid, routing, coverage and mutants pass. The
misses of X1 and the changes that answer them are listed in the run record
"Runs G1, D1, F1 and X1: first full pass and sign-off", and the open items
in `signoff/pending`. The figures below come from commit f2be5cd's runs,
whose flow is that of commit f0ec671.

Closed: specification, interface definition, review table, reference model,
RTL (frozen), testbench with coverage and mutants, constraints in both
modes, the flow to GDS with scan, clock trees, routing and extraction, the
scan shift and four-state simulations, the floorplan and scan target
check, and the outline derived from F1.

Open: hold at FF (-3.0 ps), the M6 width rule in the bank grid, clock and
data slew, reset port buffers, the netlists' bus ports (which kept gate
simulation, power and IR drop from running), the scan port budget, the
global-route correlation (33.3% against 95%) and the stage margins. Each
has a fix committed since X1 that the next full pass will measure.

## Targets and results

The table compares the specification's targets with the measured results.

| Target | Limit | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Cells at first synthesis | about 50,000, LANES 12 to 16 | 57,956 at 12 lanes | S1 | 5ecfcc9 |
| Track latency | at most 15 cycles | 12 | V1 | 0a19d8f |
| Row of 4,096 beams | at most 342 cycles | 342 | V1 | 0a19d8f |
| Line and branch coverage | 90% | 100%, 100% | V1 | 0a19d8f |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | V1 | 0a19d8f |
| Setup, func, SS | 0 ps at 1.0 GHz and 800 MHz | +30.7 ps | X1 | f2be5cd |
| Hold, func and scan_shift, FF | 0 ps | -3.0 ps (2 endpoints) | X1 | f2be5cd |
| Clock pin slew at TT | at most 60 ps | 64.4 ps | X1 | f2be5cd |
| DRC | no class beyond a stock block's | 6 of M6.W.2 | X1 | f2be5cd |
| LVS, equivalence | pass | pass | X1 | f2be5cd |
| Utilization (cells, taps, banks) | 52% | 54.8% on the first core, 52.5% derived | F1 | f0ec671 |
| SLVT share | at most 32% | 22.5% | F1 | f0ec671 |
| Scan | 16 chains, one domain each | 16 chains of 340 or 341, shift passes | F1 | f0ec671 |
| Four-state reset run | no unknown control output | pass | V1 | 0a19d8f |
| Correlation, worst 1,000 endpoints | 95% within 20 ps | 33.3% | F1 | f0ec671 |
| Static IR drop | at most 2.5% | not run (netlist ports) | X1 | f2be5cd |

Run V1 is the sign-off command's bench, coverage and mutant run. The figures
on the banks rest on their typical-only timing view and are estimates.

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
