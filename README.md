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

The picture shows the final database of run F15 (release 1.3, commit
c67b50d), drawn by `make picture`: banks in black, RVT cells in blue, LVT in
orange, SLVT in red, clock cells in green and hold delay cells in violet.

![Layout of run F15](doc/layout.png)

## Status

Release 1.3 is commit c67b50d. One `make signoff` from a clean checkout of
that commit into an empty `build/`, beside the locked limits (flow run F15,
sign-off run X15), gave SIGNOFF PASS with 28 checks, the lock included; 23
of the 24 steps of `make signoff` passed, and the global-route correlation
failed (65.9% against the project's 95%). The block passes the sign-off
command, and the flow's timing agrees with the command's: the flow's SS
extraction equals the command's below the header, and the flow's final
worst setup (+40.5 ps) and FF hold (+5.5 ps) are the command's. The block is
**not signed off** while the correlation target stays open. The record is
"Runs F13 to X15: release 1.3" in `runs/`.

| Item | State | Figure | Run |
| --- | --- | --- | --- |
| Sign-off command, all checks | closed | SIGNOFF PASS, 28 passed, the lock included | X15 |
| Flow's extraction equal to the command's | closed | SS SPEF equal below the header | X15 |
| Flow's final setup and FF hold against the command's | closed | +40.5 and +5.5 ps in both | X15 |
| Global router | closed | FastRoute with `-resistance_aware`, screened against the default and CUGR | Q6, F14 |
| Global-route margins | closed | 15 ps setup, 10 ps hold, derived on the stage's own route | Q11, checked on X15 |
| Clock term of the correlation | closed | standard deviation 3.6 ps (10.6 ps in release 1.2) | X15 |
| Steps of `make signoff` | open | 23 of 24 passed, the correlation failed | X15 |
| Correlation, worst 1,000 endpoints | open | 65.9% against 95%; standard deviation 13.1 ps; cause: coupling to neighbours (90% of the long nets' stage spread) | X15, Q9 |
| Delay cells that hold no longer needs | open | 1,493 of 1,632 excess, cause found (one repair master), fix not adopted | Q10, T7 |
| Hold at FF | closed | +5.5 ps (+2.3 ps in release 1.2) | X15 |
| Clock pin slew at TT | closed | 24.1 ps against 60 ps (57.5 ps in release 1.2) | X15 |

## Targets and results

The table compares the specification's targets with the measured results of
run X15 (commit c67b50d, release 1.3).

| Target | Limit | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Cells at synthesis | about 50,000, LANES 12 to 16 | 57,948 at 12 lanes | X15 | c67b50d |
| Track latency | at most 15 cycles | 12 | X15 | c67b50d |
| Row of 4,096 beams | at most 342 cycles | 342 | X15 | c67b50d |
| Line and branch coverage | 90% | 100%, 100% | X15 | c67b50d |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (103 proved equal at the specified clocks) | X15 | c67b50d |
| Setup, both modes, SS | 0 ps at 1.0 GHz and 800 MHz | +40.5 ps | X15 | c67b50d |
| Hold, both modes, SS and FF | 0 ps | +20.2 ps (SS), +5.5 ps (FF) | X15 | c67b50d |
| Clock pin slew at TT | at most 60 ps | 24.1 ps | X15 | c67b50d |
| DRC, LVS, equivalence | pass | pass (DRC on 44 of 216 windows, no rule beyond a stock block's) | X15 | c67b50d |
| Static IR drop | at most 2.5% | 1.09% (7.7 mV) | X15 | c67b50d |
| Die area | at most 21,100 um2 | 21,042 um2 | X15 | c67b50d |
| Utilization (cells, taps, banks) | 52% | 51.6% | X15 | c67b50d |
| SLVT share | at most 32% | 23.1% | X15 | c67b50d |
| Scan | 16 chains, one domain each | 16 chains, shift passes | X15 | c67b50d |
| Four-state reset run | no unknown control output | pass | X15 | c67b50d |
| Stage margins | each loss within its stage's margin | pass | X15 | c67b50d |
| Correlation, worst 1,000 endpoints | 95% within 20 ps | 65.9% (open) | X15 | c67b50d |

Power at the workload's activity is 82.8 mW (run X15). Power, the drop and
the figures on the banks rest on their typical-only view and are estimates.
In run X15 the DRC deck's 26,222 markers lie in 16 rules that stock blocks
break too.

Release 1.3 is compared with release 1.2 below, release 1.2 with 1.1 after
it, and release 1.1 with 1.0 last. Release 1.2's correlation figures come
from a second global route of the final netlist, release 1.3's from the
stage's own route.

| Item | 1.2 (X12) | 1.3 (X15) |
| --- | --- | --- |
| Sign-off command | SIGNOFF PASS, 28 | SIGNOFF PASS, 28 |
| Setup at SS, TT, FF | +42.5, +209.8, +288.5 ps | +40.5, +216.6, +295.8 ps |
| Hold at SS, TT, FF | +12.1, +6.5, +2.3 ps | +20.2, +13.4, +5.5 ps |
| Flow's final setup against command | +42.5 against +42.5 ps | +40.5 against +40.5 ps |
| Placed cells, cell area | 61,019, 7,856.4 um2 | 61,053, 7,859.3 um2 |
| SLVT share | 23.1% | 23.1% |
| Power | 83.0 mW | 82.8 mW |
| DRC beyond stock rules | 0 | 0 |
| Static IR drop | 1.19% | 1.09% |
| Clock pin slew at TT | 57.5 ps | 24.1 ps |
| Detailed route, time and peak memory | 48.8 min, 24.6 GB (F13, the same build) | 43.2 min, 24.0 GB |
| Correlation, all | 68.1% (mean -8.2, std 18.9 ps) | 65.9% (mean -13.1, std 13.1 ps) |
| Term std: clock, short, moved, plain, check, path | 10.6, 5.6, 7.8, 11.5, 1.3, 8.9 ps | 3.6, 5.5, 1.5, 9.4, 0.9, 3.0 ps |
| Correlation, rotator and selector paths | 298 of 415 (+1.8 ps) | 266 of 365 (-6.9 ps) |
| Correlation, local paths | 378 of 576 (-15.2 ps) | 388 of 630 (-16.6 ps) |
| Correlation, other paths | 5 of 9 (-18.5 ps) | 5 of 5 (-13.2 ps) |
| Off-guide wire, rotator and selector, other | 9.2%, 6.8% (F13) | 8.8%, 6.9% |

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
does, by clock branch. `make router_screen` times the correlation and the
guide fidelity with the final netlist routed again by FastRoute, CUGR and
resistance-aware FastRoute, `make clock_routes` compares each clock net's
routed wire with its guides and its delays with both estimates, `make
stage_cause` splits the longer nets' stage error by physical cause, and
`make delay_cells` lists the hold delay cells and the slack each leaves at
SS, TT and FF. The reports time the stage's own global route (the guides
that detailed route followed) unless `ROUTE=reroute` is given. None of these
changes the flow.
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
`build/` is the output folder. In the release run, `make signoff` took 96
minutes from an empty `build/` on 15 cores, with the flow on 8 threads and
other runs sharing the machine for part of the time, and detailed routing
took 43 minutes and peaked at 24.0 GB (run F15).

## Release 1.3

Release 1.3 is commit c67b50d. Its figures come from one `make signoff` on
a clean checkout of that commit into an empty `build/`, beside the locked
limits (flow run F15, sign-off run X15); the record is "Runs F13 to X15:
release 1.3". The RTL is that of commit 1832f7c. Against release 1.2:

- Global route assigns layers with resistance awareness (`-resistance_aware`
  on every `global_route` call). Screened on release 1.2's netlist it gave
  68.9% within 20 ps and a standard deviation of 18.2 ps against 68.1% and
  18.9 ps, while CUGR (`-use_cugr`) fell to 30.9% (run Q6). It also moves the
  clock nets to M6 and M7, which took the clock pin slew at TT from 57.5 to
  24.1 ps.
- The reports that compare the estimate with extraction time the stage's
  own global route, the guides that detailed route followed. The former
  second global route of the final netlist left 45% of the rotator and
  selector nets' wire outside its guides, against 9% for the stage's own,
  and it drew the clock trunk differently from run to run.
- Global route repairs setup to 15 ps, the 95th percentile of its own
  estimate's optimism on run F14 (14.4 ps), and hold to 10 ps.

The correlation stays open at 65.9% (run X15), listed in `signoff/pending`
with its cause: a long net's coupling capacitance to its neighbours, set by
detailed route, carries 90% of the spread of the stage delays on the worst
paths (run Q9), and no per-layer estimate sees it. The hold delay cells that
are larger than their paths need (one repair master, `HB4xp67`) are traced
but not yet resized; the trial is in the record.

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
