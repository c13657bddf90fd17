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

The picture shows the final database of run F16 (release 1.4, commit
3d0b510), drawn by `make picture`: banks in black, RVT cells in blue, LVT in
orange, SLVT in red, clock cells in green and hold delay cells in violet.

![Layout of run F16](doc/layout.png)

## Status

Release 1.4 is commit 3d0b510. One `make signoff` from a clean checkout of
that commit into an empty `build/`, beside the locked limits and the locked
bench (flow run F16, sign-off run X16), gave SIGNOFF PASS with 28 checks, the
lock included; 24 of the 25 steps of `make signoff` passed, and the
global-route correlation failed (60.7% against the project's 95%). The block
passes the sign-off command. The flow's SS extraction equals the command's
below the header and the flow's final worst setup (+42.2 ps) is the
command's. The command's worst FF hold, +4.0 ps, is on an input port path
that the flow's report reads at +6.2 ps (the flow's worst is +5.6 ps): the
command picks the port budgets' reference pin with the extraction loaded.
The block is **not signed off** while the correlation target stays open.
The record is "Runs Q12 to X16: release 1.4" in `runs/`.
The 16-lane derivative `stripe_splitter_16` is in its first full pass and
is not signed off; see "Derivative with 16 lanes" below.

| Item | State | Figure | Run |
| --- | --- | --- | --- |
| Sign-off command, all checks | closed | SIGNOFF PASS, 28 passed, the lock included | X16 |
| Flow's extraction equal to the command's | closed | SS SPEF equal below the header | X16 |
| Flow's final setup against the command's | closed | +42.2 ps in both | X16 |
| Flow's final FF hold against the command's | open | +5.6 against +4.0 ps; cause: the reference pin of the port budgets is picked before the extraction in the flow, after it in the command | X16 |
| Global router | closed | FastRoute with `-resistance_aware`, screened against the default and CUGR | Q6, F14 |
| Global-route margins | closed | 15 ps setup, 10 ps hold, derived on the stage's own route | Q11, checked on X15 and X16 |
| Clock term of the correlation | closed | standard deviation 3.7 ps (10.6 ps in release 1.2) | X16 |
| Steps of `make signoff` | open | 24 of 25 passed, the correlation failed | X16 |
| Correlation, worst 1,000 endpoints | open | 60.7% against 95% (65.9% in release 1.3); standard deviation 14.7 ps; cause: coupling to neighbours (90% of the long nets' stage spread) | X16, Q9 |
| Delay cells that hold no longer needs | closed | delay-cell area 134.8 um2 (166.0 in release 1.3), delay that hold could spare on SS setup paths 35.4 ns (122.0), worst setup +42.2 ps (+40.5); repair by delay cells largest first | X16, Q12 |
| Hold at FF | closed | +4.0 ps (+5.5 ps in release 1.3) | X16 |
| Clock pin slew at TT | closed | 24.6 ps against 60 ps (57.5 ps in release 1.2) | X16 |

## Targets and results

The table compares the specification's targets with the measured results of
run X16 (commit 3d0b510, release 1.4).

| Target | Limit | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Cells at synthesis | about 50,000, LANES 12 to 16 | 57,948 at 12 lanes | X16 | 3d0b510 |
| Track latency | at most 15 cycles | 12 | X16 | 3d0b510 |
| Row of 4,096 beams | at most 342 cycles | 342 | X16 | 3d0b510 |
| Line and branch coverage | 90% | 100%, 100% | X16 | 3d0b510 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (103 proved equal at the specified clocks) | X16 | 3d0b510 |
| Setup, both modes, SS | 0 ps at 1.0 GHz and 800 MHz | +42.2 ps | X16 | 3d0b510 |
| Hold, both modes, SS and FF | 0 ps | +17.7 ps (SS), +4.0 ps (FF) | X16 | 3d0b510 |
| Clock pin slew at TT | at most 60 ps | 24.6 ps | X16 | 3d0b510 |
| DRC, LVS, equivalence | pass | pass (DRC on 44 of 216 windows, no rule beyond a stock block's) | X16 | 3d0b510 |
| Static IR drop | at most 2.5% | 1.11% (7.8 mV) | X16 | 3d0b510 |
| Die area | at most 21,100 um2 | 21,042 um2 | X16 | 3d0b510 |
| Utilization (cells, taps, banks) | 52% | 51.4% | X16 | 3d0b510 |
| SLVT share | at most 32% | 23.0% | X16 | 3d0b510 |
| Scan | 16 chains, one domain each | 16 chains, shift passes | X16 | 3d0b510 |
| Four-state reset run | no unknown control output | pass | X16 | 3d0b510 |
| Stage margins | each loss within its stage's margin | pass | X16 | 3d0b510 |
| Correlation, worst 1,000 endpoints | 95% within 20 ps | 60.7% (open) | X16 | 3d0b510 |

Power at the workload's activity is 82.8 mW, 1.2 mW of it leakage (run
X16). Power, the drop and the figures on the banks rest on their
typical-only view and are estimates. In run X16 the DRC deck's 26,109
markers lie in 16 rules that stock blocks break too.

Release 1.4 is compared with release 1.3 below, release 1.3 with 1.2 after
it, then release 1.2 with 1.1, and release 1.1 with 1.0 last. Release 1.2's
correlation figures come from a second global route of the final netlist,
those from release 1.3 on from the stage's own route. The delay-cell
figures are `make delay_cells` on the final database (release 1.3: run Q12);
the excess delay is what hold at every corner could spare of the excess
cells' delay on SS setup paths.

| Item | 1.3 (X15) | 1.4 (X16) |
| --- | --- | --- |
| Sign-off command | SIGNOFF PASS, 28 | SIGNOFF PASS, 28 |
| Delay cells | 1,632 (1,611 `HB4xp67`) | 1,910 (374 `HB4xp67`, 117 `HB3xp67`, 248 `HB2xp67`, 1,171 `HB1xp67`) |
| Delay-cell area | 166.0 um2 | 134.8 um2 |
| Excess delay cells (whole), excess delay | 1,493 (97), 122.0 ns | 1,420 (39), 35.4 ns |
| Placed cells, cell area, utilization | 61,053, 7,859.3 um2, 51.6% | 61,326, 7,827.4 um2, 51.4% |
| Power, leakage | 82.79 mW, 1.212 mW | 82.77 mW, 1.212 mW |
| Setup at SS, TT, FF | +40.5, +216.6, +295.8 ps | +42.2, +216.4, +294.1 ps |
| Hold at SS, TT, FF | +20.2, +13.4, +5.5 ps | +17.7, +11.2, +4.0 ps |
| FF hold endpoints within 5 ps | 0 | 1 (`scan_in[6]`, +4.0 ps) |
| Clock pin slew at TT | 24.1 ps | 24.6 ps |
| Static IR drop | 1.09% | 1.11% |
| Detailed route, time and peak memory | 43.2 min, 24.0 GB | 43.2 min, 23.0 GB |
| Correlation, all | 65.9% (mean -13.1, std 13.1 ps) | 60.7% (mean -13.0, std 14.7 ps) |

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
its seen-to-fail copy for both levels, runs `signoff run --only
lock,design,bench,coverage,mutants` of both levels beside the flows, takes
both levels' flows through placement side by side (five threads each) with
their stage checks and the floorplan and scan target check, and runs `signoff
run --early` on each placed database.

The repository builds two levels from the same RTL: `stripe_splitter`, the
12-lane block (the default of every target, in `build/`), and
`stripe_splitter_16`, the 16-lane derivative (`LEVEL=stripe_splitter_16`, in
`build/stripe_splitter_16/`, settings in `flow/settings_16.tcl`, design file
`designs/stripe_splitter_16.json`, sign-off configuration
`signoff/stripe_splitter_16.toml`). `make signoff` builds and signs off both
levels in turn; `SIGNOFF_LEVELS=stripe_splitter_16` narrows it to one.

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
SS, TT and FF, times each candidate delay cell in their place, and gives the
endpoints under the hold margin and the shortfall without the cells
(`STAGE=cts` or `groute` reads that stage's database on its estimate). The reports time the stage's own global route (the guides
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
the guide report, the stage margins, the RC fit, the worst paths and the
delay cells. `build/` is the output folder. In the release run, `make
signoff` took 109 minutes from an empty `build/` on 15 cores, with the flow
on 8 threads and the CI run sharing the machine up to global route, and
detailed routing took 43 minutes and peaked at 23.0 GB (run F16).

## Derivative with 16 lanes

The level `stripe_splitter_16` is the same RTL with `SPLITTER_LANES=16`, so
that a row of 4,096 beams takes 256 cycles. It is in its first full pass and
is **not signed off**; its closure follows on the fixed outline. The record
is "Runs L1 to LX3: 16-lane derivative" in `runs/`, and the figures below
come from the runs named in the table.

- RTL and bench: the locked bench passes all twelve runs at 16 lanes, with
  row cycles 256 and track latency 12 (run L1, commit 5334bed). Coverage is
  100% of lines and branches; mutants 30 of 30 and control 19 of 20, the
  survivor proved equivalent at 12 lanes by `make window_proof`. The 12-lane
  netlist is byte for byte that of release 1.4 (57,948 cells, run L2).
- Floorplan: the bank block keeps its columns near the west edge, centred
  vertically; the lanes start global placement in lane order, north to
  south across the east part (`flow/lane_order.tcl`). Placed slack at SS
  was +10.8 ps (run L4) and +11.5 ps on the fixed outline (run L5).
- First full passes, commit 5c0193c without lane order (LF1, LX1) and
  82d64d2 with it (LF2, LX3, the ECO stage of commit 01a6f97). LF1 gave
  SIGNOFF PASS with 28 checks. LF2 gives SIGNOFF OPEN: hold on the track
  word inputs misses by 9.2 ps at FF, the core_clk port skew is 56.1 against
  50 ps, one clock pin's slew at TT and two pins' slew at SS are over; each
  is a row in `signoff/pending`.
- Fixed outline, from LF2: core 185.76 by 123.12 um, die 190.08 by 127.44
  um, 24,224 um2, in `flow/settings_16.tcl` and the specification's section
  7.6. No full pass has run on it yet.

| Figure | LF1, LX1 | LF2, LX3 |
| --- | --- | --- |
| Setup at SS, TT, FF (ps) | +24.3, +200.2, +283.7 | +9.3, +196.3, +277.7 |
| Hold at SS, TT, FF (ps) | +13.1, +8.3, +2.8 | -8.2, -9.0, -9.2 |
| Cells after finish | 75,022 | 73,548 |
| Utilization (cells, taps, banks) | 50.3% | 49.9% |
| IR drop, VDD | 1.13% | 1.02% |
| Power at TT, workload | 87.1 mW | 87.9 mW |
| Routed wire | 473,671 um | 575,060 um |
| Correlation, worst 1,000 endpoints | 48.5% | 59.6% |
| Detailed route | 52 min, 28.8 GB | 67 min, 30.3 GB |

Open: the four sign-off misses of LX3; the correlation (59.6% against 95%)
and the stage margins on both passes, with the measured margins now in the
settings but untried; the lanes in order cost 21% of routed wire and 19.6
ps of setup in detailed route, and two columns of eight bands are the next
thing to try; the cause of the hold miss on the input ports, which the
flow's ECO stage read at +5.2 ps. CI runs the derivative's lock, design,
bench, coverage, mutants and four-state checks, its flow through placement
beside the 12-lane block's, and its `--early` check; its route and sign-off
run only in `make signoff`, which took about two hours for the derivative
(run LF1).
`.ci/run` from a fresh clone of commit 43f2b73 with an empty HOME passed
12 of 12 steps in 16 minutes; the 12-lane synthesis there gave 57,956 cells
with the banks (57,948 without), as in release 1.4, and the derivative placed
at +11.5 ps with the lanes in order. The commits after it change the
documents and regroup two procedures of `flow/eco.tcl`, which CI does not
run and which gave the same swaps on LF2's database.

## Release 1.4

Release 1.4 is commit 3d0b510. Its figures come from one `make signoff` on
a clean checkout of that commit into an empty `build/`, beside the locked
limits and the locked bench (flow run F16, sign-off run X16); the record is
"Runs Q12 to X16: release 1.4". The RTL is that of commit 1832f7c, and the
bench and constraints are release 1.3's. Against release 1.3 the flow
changed in hold repair alone:

- Each hold repair (the tree stage, global route and its second pass) runs
  once with each delay cell, `HB4xp67`, `HB3xp67`, `HB2xp67` and `HB1xp67`
  of RVT, largest first, each down to the shortfall that the next smaller
  one covers (`flow/hold.tcl`). OpenROAD's repair inserts one master a call,
  the one with the most delay per area, and given all four it always took
  `HB4xp67` (about 40 ps at FF where the median shortfall was 23 ps). Any
  single master leaves about the same area to first order; the ladder cut
  the delay-cell area from 166.0 to 134.8 um2 and the delay that hold could
  spare on SS setup paths from 122.0 to 35.4 ns, with worst setup at SS
  +42.2 ps (+40.5 ps). The reason for the list is in "Stripe splitter: flow
  hand-over", section 2.4.
- The flow's view of the input ports' hold at FF is that of a session of FF
  alone. With two corners loaded, the register from which the port budgets
  count arrived 3.4 ps later at FF on `core_clk`, so input paths read that
  much better in the flow; with delay cells sized to the need, 32 of them
  then ended under the 10 ps margin at FF alone (trial T8), and none with
  the fix (T9).

What stays open: the correlation (60.7%, run X16; release 1.3's row and
cause stay in `signoff/pending`), and the difference between the flow's and
the command's FF hold on input ports (+5.6 against +4.0 ps), since the
command picks the port budgets' reference pin with the extraction loaded
and the flow before any parasitics; read with the extraction first, the
flow's report gives the command's +4.0 ps (a probe in the record).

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
but not yet resized in this release; release 1.4 repairs with them largest
first.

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
