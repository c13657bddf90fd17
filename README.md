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

The picture shows the final database of run F12 (release 1.2, commit
1945f38), drawn by `make picture`: banks in black, RVT cells in blue, LVT in
orange, SLVT in red, clock cells in green and hold delay cells in violet.

![Layout of run F12](doc/layout.png)

## Status

Release 1.2 is commit 1945f38. One `make signoff` from a clean checkout of
that commit into an empty `build/`, beside the locked limits (flow run F12,
sign-off run X12), gave SIGNOFF PASS with 28 checks, the lock included; 23
of the 24 steps of `make signoff` passed, and the global-route correlation
failed (68.1% against the project's 95%). The block passes the sign-off
command, and the flow's timing agrees with the command's: the flow's SS
extraction equals the command's byte for byte below the header, and the
flow's final worst setup is the command's (+42.5 ps). The block is **not
signed off** while the correlation target stays open. The record is "Runs
Q2 to X12: release 1.2" in `runs/`; F11 and X11 were the same run from a
clean checkout without the locked limits beside it, and gave the same
figures.

| Item | State | Figure | Run |
| --- | --- | --- | --- |
| Sign-off command, all checks | closed | SIGNOFF PASS, 28 passed, the lock included | X12 |
| Flow's extraction equal to the command's | closed | SS SPEF equal below the header | X12 |
| Flow's final setup against the command's | closed | +42.5 ps in both | X12 |
| Flow's final FF hold against the command's | open, 1 ps apart | +3.3 against +2.3 ps: the flow's OpenSTA puts a reference pin's clock 1 ps later on port paths | X12 |
| Hold buffers on the worst setup paths | closed | none on the worst 20 setup paths | X12 |
| Global-route margins and ECO floor | closed | 30 ps setup, 10 ps hold, floor 40 ps, derived against the corrected extraction | Q2, Q3 |
| Steps of `make signoff` | open | 23 of 24 passed, the correlation failed | X12 |
| Correlation, worst 1,000 endpoints | open | 68.1% against 95%; standard deviation 18.9 ps, which no per-layer fit lowers (K4 to K6) | X12 |
| Hold at FF | closed, thin | +2.3 ps (+5.0 ps in release 1.1) | X12 |
| Clock pin slew at TT | closed, thin | 57.5 ps against 60 ps | X12 |

## Targets and results

The table compares the specification's targets with the measured results of
run X12 (commit 1945f38, release 1.2).

| Target | Limit | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Cells at synthesis | about 50,000, LANES 12 to 16 | 57,948 at 12 lanes | X12 | 1945f38 |
| Track latency | at most 15 cycles | 12 | X12 | 1945f38 |
| Row of 4,096 beams | at most 342 cycles | 342 | X12 | 1945f38 |
| Line and branch coverage | 90% | 100%, 100% | X12 | 1945f38 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (103 proved equal at the specified clocks) | X12 | 1945f38 |
| Setup, both modes, SS | 0 ps at 1.0 GHz and 800 MHz | +42.5 ps | X12 | 1945f38 |
| Hold, both modes, SS and FF | 0 ps | +12.1 ps (SS), +2.3 ps (FF) | X12 | 1945f38 |
| Clock pin slew at TT | at most 60 ps | 57.5 ps | X12 | 1945f38 |
| DRC, LVS, equivalence | pass | pass (DRC on 44 of 216 windows, no rule beyond a stock block's) | X12 | 1945f38 |
| Static IR drop | at most 2.5% | 1.19% (8.3 mV) | X12 | 1945f38 |
| Die area | at most 21,100 um2 | 21,042 um2 | X12 | 1945f38 |
| Utilization (cells, taps, banks) | 52% | 51.6% | X12 | 1945f38 |
| SLVT share | at most 32% | 23.1% | X12 | 1945f38 |
| Scan | 16 chains, one domain each | 16 chains, shift passes | X12 | 1945f38 |
| Four-state reset run | no unknown control output | pass | X12 | 1945f38 |
| Stage margins | each loss within its stage's margin | pass | X12 | 1945f38 |
| Correlation, worst 1,000 endpoints | 95% within 20 ps | 68.1% (open) | X12 | 1945f38 |

Power at the workload's activity is 83.0 mW (run X12). Power, the drop and
the figures on the banks rest on their typical-only view and are estimates.
In run X12 the DRC deck's 24,741 markers lie in 16 rules that stock blocks
break too.

Release 1.2 is compared with release 1.1 below, and release 1.1 with 1.0
after it.

| Item | 1.1 (X8) | 1.2 (X12) |
| --- | --- | --- |
| Sign-off command | SIGNOFF PASS, 28 | SIGNOFF PASS, 28 |
| Setup at SS, TT, FF | +15.5, +210.1, +289.3 ps | +42.5, +209.8, +288.5 ps |
| Hold at SS, TT, FF | +12.6, +11.5, +5.0 ps | +12.1, +6.5, +2.3 ps |
| Flow's final setup against command | +32.4 against +15.5 ps | +42.5 against +42.5 ps |
| Placed cells, cell area | 61,109, 7,865.8 um2 | 61,019, 7,856.4 um2 |
| SLVT share | 23.1% | 23.1% |
| Power | 83.0 mW | 83.0 mW |
| DRC beyond stock rules | 0 | 0 |
| Static IR drop | 1.21% | 1.19% |
| Clock pin slew at TT | 52.5 ps | 57.5 ps |
| Correlation, all | 57.8% (mean -15.0, std 18.0 ps) | 68.1% (mean -8.2, std 18.9 ps) |
| Correlation, rotator and selector paths | 261 of 363 (-2.3 ps) | 298 of 415 (+1.8 ps) |
| Correlation, local paths | 316 of 632 (-22.2 ps) | 378 of 576 (-15.2 ps) |
| Correlation, other paths | 1 of 5 (-23.7 ps) | 5 of 9 (-18.5 ps) |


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
keeps to its guides. `make swap_cost` lists what each of the ECO stage's
swaps cost the setup through the cell, and `make clock_estimate` how much
later the estimate puts the track and address units' clock than extraction
does, by clock branch. None of these changes the flow.
`make signoff` builds to GDS whatever is out of date (from an empty `build/`
it builds everything), builds and reads back the hand-off views, runs the
sign-off command in both modes and at SS, TT and FF, and then the project's
own scripts: the scan shift simulation, the scan enable timing and the
four-state simulation, each with its seen-to-fail copy, the equivalence proof
of mutant 103, the floorplan, scan chain and SLVT targets on the final
database, the kit's RC in the final database (with a copy that must fail),
clock skew, the global-route setup and hold correlations, the ECO's reading
against the final extraction (`make eco_floor`, with a copy that must fail),
the guide report, the stage margins, the RC fit and the worst paths.
`build/` is the output folder. In the release run, `make signoff` took 93
minutes from an empty `build/` on 15 cores, with the flow on 8 threads and
other runs sharing the machine for part of the time, and detailed routing
peaked at 24.4 GB (run F11).

## Release 1.2

Release 1.2 is commit 1945f38. Its figures come from one `make signoff` on
a clean checkout of that commit into an empty `build/`, beside the locked
limits (flow run F12, sign-off run X12); the record is "Runs Q2 to X12:
release 1.2", and the candidate's record, which finds and fixes the causes,
is "Runs Q1 to X10: release 1.2 candidate". The RTL is that of commit
1832f7c. Against release 1.1 the flow changed in four places:

- Every database's technology keeps the kit's layer and via RC, and the
  estimate's fit goes to each timing corner alone. Release 1.1's flow
  extracted its vias with the estimate's fitted resistance (V2 7.5 against
  the kit's 17.2 ohm), which is why it read the worst setup path at
  +32.4 ps where sign-off read +15.5 ps. Every session that extracts checks
  the kit's values (`make kit_rc`, with `make kit_rc_cut`).
- The tree stage trims the delay chain that the tree builder put ahead of
  `core_clk`'s free registers, the cause of the hold buffers on release
  1.1's two worst setup paths.
- Global route repairs setup to 30 ps (the 95th percentile of the
  estimate's optimism against the corrected extraction, 28.2 ps, run Q2)
  and hold to 10 ps.
- The ECO stage swaps a cell only where its setup slack is 40 ps or more:
  its reading equals the final extraction's (`make eco_floor`), and one
  swap of a launching flop costs up to 36.6 ps at SS (run Q3).

What stays open in 1.2 is the global-route correlation (68.1% against 95%,
run X12), listed in `signoff/pending` with its cause: the difference's
standard deviation (18.9 ps) comes from the longer nets' stage delays and the
clock trunk's estimate, and fits of the estimate against the corrected
extraction by three objectives did not lower it (runs K4 to K6); the global
router of this OpenROAD takes no finer grid. Thin margins and other known
weaknesses (FF hold +2.3 ps, TT clock slew 57.5 ps, a 1 ps hold difference
on reference-pin port paths) are listed in the record.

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
