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

The picture shows the final database of release run F6, drawn by `make
picture`: banks in black, RVT cells in blue, LVT in orange, SLVT in red, clock
cells in green and hold delay cells in violet.

![Layout of run F6](doc/layout.png)

## Status

Release 1.0 is commit 449a75a, tagged `v1.0`. One `make signoff` from a clean
checkout of it with an empty `build/` (flow run F6, sign-off run X6) built the
block from the RTL to GDS and the hand-off views, and the sign-off command
gave SIGNOFF PASS in both modes at SS, TT and FF. The block is nevertheless
**not signed off**, because the project's global-route correlation target is
missed (53.2% against 95%, run X6). Three different attempts before the
release and a fourth on its netlist (run K1) have missed it, and it stands in
`signoff/pending` with its figure and cause. It was the only failing step of
the 18 in the release run. The closed and open items are listed below.

| Item | State | Figure | Run |
| --- | --- | --- | --- |
| Sign-off command, all checks | closed | SIGNOFF PASS, 27 passed (lock not applicable in the clean checkout) | X6 |
| Sign-off command, release bars | closed | SIGNOFF PASS, 29 passed | X6r |
| Static IR drop | closed | 1.02% (3.17% in X3) | X6 |
| Hold at FF | closed | +1.2 ps (-3.0 ps in X1, -0.8 ps in X4) | X6 |
| Steps of `make signoff` | open | 17 of 18 passed, the correlation failed | X6 |
| Correlation, worst 1,000 endpoints | open | 53.2% against 95%, because the estimate gives short local nets several times their extracted wire capacitance and its differences from extraction spread with a standard deviation of 18.3 ps. A capacitance fit to the estimate's own lengths reached 74.4% on the same netlist but reads optimistic, so it is not in the flow | X6, K1 |

## Targets and results

The table compares the specification's targets with the measured results of
the release run. Its layout equals that of run F5a, so the figures of X6 are
those of X5.

| Target | Limit | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Cells at synthesis | about 50,000, LANES 12 to 16 | 57,948 at 12 lanes | X6 | 449a75a |
| Track latency | at most 15 cycles | 12 | X6 | 449a75a |
| Row of 4,096 beams | at most 342 cycles | 342 | X6 | 449a75a |
| Line and branch coverage | 90% | 100%, 100% | X6 | 449a75a |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (103 proved equal at the specified clocks) | X6 | 449a75a |
| Setup, both modes, SS | 0 ps at 1.0 GHz and 800 MHz | +11.1 ps | X6 | 449a75a |
| Hold, both modes, SS and FF | 0 ps | +21.5 ps (SS), +1.2 ps (FF) | X6 | 449a75a |
| Clock pin slew at TT | at most 60 ps | 33.0 ps | X6 | 449a75a |
| DRC, LVS, equivalence | pass | pass (DRC on 44 of 216 windows, no rule beyond a stock block's) | X6 | 449a75a |
| Static IR drop | at most 2.5% | 1.02% (7.1 mV) | X6 | 449a75a |
| Die area | at most 21,100 um2 | 21,042 um2 | X6 | 449a75a |
| Utilization (cells, taps, banks) | 52% | 51.7% | X6 | 449a75a |
| SLVT share | at most 32% | 23.1% | X6 | 449a75a |
| Scan | 16 chains, one domain each | 16 chains of 340 or 341, shift passes | X6 | 449a75a |
| Four-state reset run | no unknown control output | pass | X6 | 449a75a |
| Stage margins | each loss within its stage's margin | pass | X6 | 449a75a |
| Correlation, worst 1,000 endpoints | 95% within 20 ps | 53.2% (open) | X6 | 449a75a |

Power at the workload's activity is 83.0 mW (run X6). Power, the drop and
the figures on the banks rest on their typical-only view and are estimates.
In run X6 the DRC deck's 24,940 markers lie in 15 rules that stock blocks
break too.

## Layout of the repository

The repository holds the folders below.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, with the bank's simulation model in `rtl/macros/` |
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
built-in `read_slang`, OpenROAD with OpenSTA (`sta`), SymbiYosys with ABC,
Verilator, Icarus Verilog 13, KLayout, Python 3 and GNU make. Tcl (`tclsh`),
gzip and GNU time (`/usr/bin/time`) are also needed. `FLOW_HOME` must point at
the OpenROAD flow folder that holds `platforms/asap7`. The ASAP7 platform is
read from there, and no file of it is copied into the project.

## Use

The test command is `make test` (the same as `make ci`, which `.ci/run`
calls). It runs the model's self-test, checks that the directed cases are
exactly what the generator writes, runs the four-state reset simulation and
its seen-to-fail copy, runs `signoff run signoff/stripe_splitter.toml --only
lock,design,bench,coverage,mutants` beside the flow, takes the flow through
placement with its stage checks and the floorplan and scan target check,
and runs `signoff run --early` on the placed database.

`make place`, `make cts`, `make groute`, `make droute`, `make finish`, `make
gds` and `make views` run the flow to each stage. A stage runs again only
when the content of its scripts, settings, constraints or the stage before
it changes. `make grid_drop` estimates the supply drop on the placed design.
`make estimate_fit` fits the layer capacitance to the global-route estimate,
and `make correlation_estimate_fit` times the correlation with that fit,
without changing the flow.
`make signoff` builds to GDS whatever is out of date (from an empty `build/`
it builds everything), builds and reads back the hand-off views, runs the
sign-off command in both modes and at SS, TT and FF, and then the project's
own scripts: the scan shift simulation, the scan enable timing and
the four-state simulation, each with its seen-to-fail copy, the equivalence
proof of mutant 103, the floorplan, scan chain and SLVT targets on the final
database, clock skew, the global-route correlation, the stage margins, the
RC fit and the worst paths. `build/` is the output folder. In the release
run, `make signoff` took 78 minutes from an empty `build/` on 15 cores, 52 of
them from synthesis to GDS on 8 threads, and detailed routing peaked at
24.1 GB (run F6).

## Release 1.0

Release 1.0 is commit 449a75a, tagged `v1.0`. Its figures come from one
`make signoff` on a clean checkout of that commit into an empty `build/`
(flow run F6, sign-off run X6), and from `signoff run
signoff/stripe_splitter.toml --release` on the same build in a checkout
beside the locked limits (run X6r). The record is in runs/release.rst.

The release run rebuilt every stage. Its final DEF and netlist are the same,
byte for byte, as those of run F5a, and its parasitics differ only in the
date line, so the flow repeats exactly at its pinned thread count.
`make views` writes the hand-off views into `build/views`: GDS, the LEF
abstract, the final netlist, Liberty and SPEF at SS, TT and FF, and the SDC
of each mode. They are built, not committed, and read back in `make signoff`
(all 1,452 port figures of the models within tolerance in run X6). The chip
team's datasheet is doc/integration.rst, and the flow's hand-over for the next
block is doc/flow.rst.

What stays open in 1.0 is the global-route correlation (53.2% against 95%,
run X6), listed in `signoff/pending` with its cause. The notes on the hold
margin at FF (+1.2 ps) and the other known weaknesses are in the release
record.
