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

The picture shows the final database of run F5a, drawn by `make picture`:
banks in black, RVT cells in blue, LVT in orange, SLVT in red, clock cells in
green and hold delay cells in violet.

![Layout of run F5a](doc/layout.png)

## Status

The sign-off command gave SIGNOFF PASS in `make signoff` (run X5, commit
83482e9, on the final database of run F5a: 12 lanes, 61,290 placed cells with
taps, eight banks, core 172.80 um by 114.48 um), but the block is **not
signed off**, because the project's global-route correlation target is missed
after three attempts (53.2% against 95%, cause below). All 28 applicable
checks passed in both modes at SS, TT and FF. The command found nothing to
judge for frozen, antenna, rebuilt, levels, faults and record (reasons in
runs/closure.rst). The flow's stages of F5a are those of commit 2443ff5, and
X5 rebuilt only the views.

One project target is still open: the global-route correlation reached
53.2% of the worst 1,000 endpoints within 20 ps against 95% (run X5). Three
different attempts have missed it, and it stands in `signoff/pending` with
its cause (the estimate gives short local nets several times their extracted
wire capacitance). It was the only failing step of the `make signoff` run.
These project scripts passed: scan shift and its cut copy, four-state,
floorplan, chain and SLVT targets, stage margins, and the read-back of the
hand-off views with their cut copies. The clock skew and RC fit reports ran.

After X5, `make scan_enable` passed on the database of F5a and `make
worst_paths` ran on it. Both have since joined `make signoff`, as has `make
window_proof`, which runs on the RTL alone.

Release 1.0 is the commit tagged `v1.0`, built by one `make signoff` from a
clean checkout with an empty `build/`. Its record, runs/release.rst, is added
in the commit that follows the tag.

## Targets and results

The table compares the specification's targets with the measured results.

| Target | Limit | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Cells at synthesis | about 50,000, LANES 12 to 16 | 57,948 at 12 lanes | X5 | 83482e9 |
| Track latency | at most 15 cycles | 12 | X5 | 83482e9 |
| Row of 4,096 beams | at most 342 cycles | 342 | X5 | 83482e9 |
| Line and branch coverage | 90% | 100%, 100% | X5 | 83482e9 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (103 proved equal at the specified clocks) | X5 | 83482e9 |
| Setup, both modes, SS | 0 ps at 1.0 GHz and 800 MHz | +11.1 ps | X5 | 83482e9 |
| Hold, both modes, SS and FF | 0 ps | +21.5 ps (SS), +1.2 ps (FF) | X5 | 83482e9 |
| Clock pin slew at TT | at most 60 ps | 33.0 ps | X5 | 83482e9 |
| DRC, LVS, equivalence | pass | pass (DRC on 44 of 216 windows, no rule beyond a stock block's) | X5 | 83482e9 |
| Static IR drop | at most 2.5% | 1.02% (7.1 mV) | X5 | 83482e9 |
| Die area | at most 21,100 um2 | 21,042 um2 | X5 | 83482e9 |
| Utilization (cells, taps, banks) | 52% | 51.7% | X5 | 83482e9 |
| SLVT share | at most 32% | 23.1% | X5 (database of F5a) | 83482e9 |
| Scan | 16 chains, one domain each | 16 chains of 340 or 341, shift passes | X5 (database of F5a) | 83482e9 |
| Four-state reset run | no unknown control output | pass | X5 | 83482e9 |
| Stage margins | each loss within its stage's margin | pass | X5 (database of F5a) | 83482e9 |
| Correlation, worst 1,000 endpoints | 95% within 20 ps | 53.2% (open) | X5 (database of F5a) | 83482e9 |

Power at the workload's activity is 83.0 mW (run X5). Power, the drop and
the figures on the banks rest on their typical-only view and are estimates.
In run X5 the DRC deck's 24,940 markers lie in 15 rules that stock blocks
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
`make signoff` builds to GDS whatever is out of date (from an empty `build/`
it builds everything), builds and reads back the hand-off views, runs the
sign-off command in both modes and at SS, TT and FF, and then the project's
own scripts: the scan shift simulation, the scan enable timing and
the four-state simulation, each with its seen-to-fail copy, the equivalence
proof of mutant 103, the floorplan, scan chain and SLVT targets on the final
database, clock skew, the global-route correlation, the stage margins, the
RC fit and the worst paths. `build/` is the output folder. Run F5a took
about an hour from synthesis to the views on 6 to 8 threads.
