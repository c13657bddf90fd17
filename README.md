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

The picture shows the final database of run F10 (commit abdbd9c), drawn by
`make picture`: banks in black, RVT cells in blue, LVT in orange, SLVT in red,
clock cells in green and hold delay cells in violet.

![Layout of run F10](doc/layout.png)

## Status

Release 1.1 is commit cba42b5 (runs F8 and X8). Release 1.2 is **not cut**.
Its candidate, commit abdbd9c, keeps the kit's layer and via RC in every
database's technology (release 1.1's flow extracted its vias with the
estimate's fitted resistance, which is why it read the worst setup path at
+32.4 ps where sign-off read +15.5 ps) and trims the tree builder's delay
chain ahead of `core_clk`'s free registers (the cause of the hold buffers on
release 1.1's two worst setup paths). Its run F10 was built by `make` in a
build folder whose every stage ran again, not from a clean checkout into an
empty `build/`; `make signoff` on it (run X10) gave SIGNOFF PASS with 28
checks, the lock included, and 21 of its 22 steps passed. The block is
**not signed off**, because the project's global-route correlation target is
missed (64.7% against 95%, run X10). The record is "Runs Q1 to X10: release
1.2 candidate" in `runs/`.

| Item | State | Figure | Run |
| --- | --- | --- | --- |
| Sign-off command, all checks | closed | SIGNOFF PASS, 28 passed, the lock included | X10 |
| Flow's extraction equal to the command's | closed | SPEF equal below the header on F8's database; worst setup +40.8 ps in both | Q1, X10 |
| Hold buffers on the worst setup paths | closed | none on the worst 20 setup paths; worst setup +40.8 ps (+15.5 ps in X8) | X10 |
| Clean-checkout release run of the candidate | open | not made | - |
| Steps of `make signoff` | open | 21 of 22 passed, the correlation failed | X10 |
| Correlation, worst 1,000 endpoints | open | 64.7% against 95%; local paths 17.1 ps pessimistic on average (short-net term); fit not yet redone against the corrected extraction | X10, Q1 |
| Hold at FF | closed, thin | +2.5 ps (+5.0 ps in X8) | X10 |
| Clock pin slew at TT | closed, thin | 56.7 ps against 60 ps | X10 |

## Targets and results

The table compares the specification's targets with the measured results of
run X10 (commit abdbd9c, the release 1.2 candidate).

| Target | Limit | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Cells at synthesis | about 50,000, LANES 12 to 16 | 57,948 at 12 lanes | X10 | abdbd9c |
| Track latency | at most 15 cycles | 12 | X10 | abdbd9c |
| Row of 4,096 beams | at most 342 cycles | 342 | X10 | abdbd9c |
| Line and branch coverage | 90% | 100%, 100% | X10 | abdbd9c |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (103 proved equal at the specified clocks) | X10 | abdbd9c |
| Setup, both modes, SS | 0 ps at 1.0 GHz and 800 MHz | +40.8 ps | X10 | abdbd9c |
| Hold, both modes, SS and FF | 0 ps | +12.0 ps (SS), +2.5 ps (FF) | X10 | abdbd9c |
| Clock pin slew at TT | at most 60 ps | 56.7 ps | X10 | abdbd9c |
| DRC, LVS, equivalence | pass | pass (DRC on 44 of 216 windows, no rule beyond a stock block's) | X10 | abdbd9c |
| Static IR drop | at most 2.5% | 1.19% (8.3 mV) | X10 | abdbd9c |
| Die area | at most 21,100 um2 | 21,042 um2 | X10 | abdbd9c |
| Utilization (cells, taps, banks) | 52% | 51.6% | X10 | abdbd9c |
| SLVT share | at most 32% | 23.1% | X10 | abdbd9c |
| Scan | 16 chains, one domain each | 16 chains, shift passes | X10 | abdbd9c |
| Four-state reset run | no unknown control output | pass | X10 | abdbd9c |
| Stage margins | each loss within its stage's margin | pass | X10 | abdbd9c |
| Correlation, worst 1,000 endpoints | 95% within 20 ps | 64.7% (open) | X10 | abdbd9c |

Power at the workload's activity is 83.0 mW (run X10). Power, the drop and
the figures on the banks rest on their typical-only view and are estimates.
In run X10 the DRC deck's 24,744 markers lie in 16 rules that stock blocks break too.

Release 1.1 is compared with release 1.0 below; the candidate is compared with release 1.1 in its record.

| Item | 1.0 (X6) | 1.1 (X8) |
| --- | --- | --- |
| Sign-off command | SIGNOFF PASS, 27 (lock not applicable) | SIGNOFF PASS, 28 |
| Setup at SS, TT, FF | +11.1, +221.1, +298.6 ps | +15.5, +210.1, +289.3 ps |
| Hold at SS, TT, FF | +21.5, +10.3, +1.2 ps | +12.6, +11.5, +5.0 ps |
| Placed cells, cell area | 61,290, 7,891.0 um2 | 61,109, 7,865.8 um2 |
| SLVT share | 23.1% | 23.1% |
| Power | 83.0 mW | 83.0 mW |
| DRC beyond stock rules | 0 | 0 |
| Static IR drop | 1.02% | 1.21% |
| Correlation, all | 53.2% (mean -13.2 ps) | 57.8% (mean -15.0 ps) |
| Correlation, rotator and selector paths | 181 of 379 (-5.5 ps) | 261 of 363 (-2.3 ps) |
| Correlation, local paths | 333 of 600 (-18.7 ps) | 316 of 632 (-22.2 ps) |
| Correlation, other paths | 18 of 21 (+3.6 ps) | 1 of 5 (-23.7 ps) |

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

`make place`, `make cts`, `make groute`, `make droute`, `make eco`, `make
finish`, `make gds` and `make views` run the flow to each stage. A stage runs again only
when the content of its scripts, settings, constraints or the stage before
it changes. `make grid_drop` estimates the supply drop on the placed design.
`make estimate_fit` fits the per-layer and via RC of the global-route
estimate to the final database's extraction, `make correlation_estimate_fit`
times the correlation with that fit, and `make hold_correlation` and `make
guide_fidelity` report the hold correlation and how closely detailed route
keeps to its guides, none of them changing the flow.
`make signoff` builds to GDS whatever is out of date (from an empty `build/`
it builds everything), builds and reads back the hand-off views, runs the
sign-off command in both modes and at SS, TT and FF, and then the project's
own scripts: the scan shift simulation, the scan enable timing and the
four-state simulation, each with its seen-to-fail copy, the equivalence proof
of mutant 103, the floorplan, scan chain and SLVT targets on the final
database, clock skew, the global-route setup and hold correlations, the guide
report, the stage margins, the RC fit and the worst paths. `build/` is the
output folder. In the release run, `make signoff` took 93 minutes from an
empty `build/` on 15 cores, with the flow on 8 threads and other runs sharing
the machine for part of the time, and detailed routing peaked at 24.2 GB (run
F8).

## Release 1.2 candidate

Commit abdbd9c is the candidate for release 1.2; it is not a release, since
no clean-checkout run of it was made. Its figures come from run F10, built
by `make` in release 1.1's build folder with every stage run again, and
`make signoff` on it (run X10, beside the locked limits). The RTL is that of
commit 1832f7c. The flow's databases keep the kit's layer and via RC, and
every session that extracts checks it (`make kit_rc`, with `make
kit_rc_cut`); the tree stage trims the delay chain ahead of `core_clk`'s
free registers. The flow's final setup figure now equals the command's
(+40.8 ps in both). Open are the clean-checkout release run, the
correlation (64.7% against 95%, in `signoff/pending`), a fit of the estimate
against the corrected extraction, new global-route margins and ECO floor,
and thin FF hold (+2.5 ps) and TT clock slew (56.7 ps against 60 ps).

## Release 1.1

Release 1.1 is commit cba42b5. Its figures come from one `make signoff` on a
clean checkout of that commit into an empty `build/`, beside the locked
limits (flow run F8, sign-off run X8). The record is "Runs F7 to X8: release 1.1", and the estimate's fit
and the runs that led to it are in "Runs R1, K1 to K3 and T1 to T4: the
estimate's fit". The RTL is that of commit 1832f7c. The flow changed
from global route on: RC of the global-route estimate fitted to the
estimate's own geometry (run K3 on the netlist of release 1.0), global-route
margins of 25 ps setup and 10 ps hold taken from that estimate's errors
("Stripe splitter: specification", section 4.3), a second hold repair after legalization,
and an ECO stage that mends hold on the extracted database by
threshold-voltage swaps. A first build of the candidate (commit e3d11e2,
runs F7 and X7) missed hold at FF by 0.96 ps on one path, which set the ECO
stage.

`make views` writes the hand-off views into `build/views`: GDS, the LEF
abstract, the final netlist, Liberty and SPEF at SS, TT and FF, and the SDC
of each mode. They are built, not committed, and read back in `make
signoff`. The chip team's datasheet is "Stripe splitter: integration notes", and
the flow's hand-over for the next block is "Stripe splitter: flow hand-over".

What stays open in 1.1 is the global-route correlation (57.8% against 95%, run
X8), listed in `signoff/pending` with its cause. The notes on the hold margin,
the clock slew at TT (52.5 ps against 60 ps) and the other known weaknesses
are in the release record.

## Release 1.0

Release 1.0 is commit 449a75a (runs F6, X6 and X6r, record "Runs F6, X6
and X6r: release 1.0"). It passed the sign-off command with the global-route
correlation open at 53.2%.
