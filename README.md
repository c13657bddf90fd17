<!-- ======================================================================== -->
<!-- README.md : stripe_splitter block overview and status                     -->
<!-- ======================================================================== -->

# stripe_splitter

The stripe splitter is one rasterizer slice of a multi-beam mask writer's data
path. It takes 8-bit dose pixels from the decompressor on an 800 MHz ingress
clock, keeps a 256 by 32 pixel window of the stripe in eight two-clock SRAM
banks, and on a 1.0 GHz core clock samples 12 beam positions a cycle (16 in
the derivative `stripe_splitter_16`) by bilinear interpolation, sending 4-bit
gray levels to the blanking-plate serializer. It is hardened flat in ASAP7 by
the project's own Yosys and OpenROAD flow, with full scan in 16 chains and
two clock trees.

The picture shows the derivative's final database of run LF8 (release 1.8,
commit cc70350), drawn by `make picture LEVEL=stripe_splitter_16`: banks in
black, RVT cells in blue, LVT in orange, SLVT in red, clock cells in green
and hold delay cells in violet. The 12-lane block's picture of run F22 is
`doc/layout.png`.

![Layout of run LF8](doc/layout_16.png)

## Status

Release 1.8 is commit cc70350. One `make signoff` of both levels in a clean
clone of that commit, into an empty `build/` and beside the locked limits
and the locked bench, built the two levels side by side with every stage at
that commit (flow runs F22 and LF8, sign-off runs X22 and LX7, 177
minutes). The record is "Runs Q19 to LX7: release 1.8" in `runs/`.

- `stripe_splitter`, the 12-lane block: **SIGNOFF PASS**, 28 checks (X22).
- `stripe_splitter_16`, the derivative, on its fixed outline (die 24,224
  um2, goal at most 24,300): **SIGNOFF PASS**, 28 checks (LX7).

Of the project's own scripts, 48 of 50 steps passed; the correlation
failed at both levels against its 95% target and stands in
`signoff/pending`. So both levels pass the sign-off command, and neither is
signed off by all of the project's own targets. Commit 43de318 then added
the window restart simulation (`make restart_fill`), a test of the
project's own with its seen-to-fail copy, to CI and to `make signoff`,
which now has 54 steps; the commits after cc70350 change no RTL, flow,
settings or constraints. CI: `.ci/run` from a fresh clone of commit 43de318
with an empty HOME passed 16 of 16 steps in 16.8 minutes (its four window
restart steps are run V8). A first CI run of the same commit failed one
step: the sign-off command's mutants check of the 12-lane block stopped
with "Text file busy" as it started its first bench run; the repeat passed.

Release 1.8 mends the fall of the correlation in release 1.7 (82.6% to
75.7% at 12 lanes, 79.3% to 56.3% at 16). Release 1.7 gave every clock
gate's clock pin its advance at placement, and placement's repair then
worked on the `core_clk` gates' enables and reshaped the track's pass
decode, which the pending entries' data shares, so the worst paths at the
largest group of the worst 1,000 endpoints moved to ones that the estimate
reads about 20 ps pessimistic. Only the `in_clk` gates, where release 1.7's
stage-margin repair lies, now take their advance; the `core_clk` gates'
enables are met by the tree stage's repair, as in release 1.6
(specification, section 4.3). The layouts repeat those of release 1.6 (F18
and LF4) from placement on, and the `in_clk` loss from placement to the
tree stays within its margin. The functional repairs of release 1.6 stand
unchanged.

| Item | State | Figure | Run |
| --- | --- | --- | --- |
| 12-lane block, sign-off command | closed | SIGNOFF PASS, 28 checks | X22 |
| Derivative, sign-off command | closed | SIGNOFF PASS, 28 checks, die 24,224 um2 | LX7 |
| Correlation at least that of release 1.6 | closed | 82.6% (12 lanes), 79.3% (derivative), as in F18 and LF4 | F22, LF8 |
| Stage margins, both levels, both clocks | closed | placement to tree: `core_clk` -7.3 and -7.2 ps, `in_clk` +0.9 and -0.3 ps against 10 | F22, LF8 |
| Configuration packets, ready outputs and `egr_data` at a reset (release 1.6) | closed | locked bench passes at both levels | X22, LX7 |
| Utilization within one point of 52% | closed | 52.9% (12 lanes), 52.9% (16 lanes) final | F22, LF8 |
| `trk_fill` at zero through a restart handshake (interface definition, section 6) | closed | `make restart_fill` passes at both levels; `make restart_fill_cut`, on a copy of the RTL whose `trk_fill` holds its value through the handshake, fails (the locked bench passes that copy, V9) | V8 |
| Correlation, worst 1,000 endpoints, 95% target | open | 82.6% (12 lanes), 79.3% (derivative) against 95% | F22, LF8 |

## Targets and results

The tables compare the specification's targets with the measured results of
the release run of commit cc70350: X22 for the 12-lane block and LX7 for the
derivative. The window restart run is V8, from CI of commit 43de318, since
the release run preceded that test.

| Target | Limit | 12 lanes | Run | 16 lanes | Run |
| --- | --- | --- | --- | --- | --- |
| Cells at synthesis | about 50,000, LANES 12 to 16 | 59,904 | X22 | 72,886 | LX7 |
| Track latency | at most 15 cycles | 12 | X22 | 12 | LX7 |
| Row of 4,096 beams | at most 342 cycles | 342 | X22 | 256 | LX7 |
| Line and branch coverage | 90% | 100%, 100% | X22 | 100%, 100% | LX7 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | X22 | 30 of 30, 19 of 20 | LX7 |
| Setup, both modes, SS | 0 ps at 1.0 GHz and 800 MHz | +23.3 ps | X22 | +40.3 ps | LX7 |
| Hold, both modes, SS and FF | 0 ps | +15.9 ps (SS), +5.1 ps (FF) | X22 | +11.3 ps (SS), +5.4 ps (FF) | LX7 |
| Port skew, core_clk, SS | at most 50 ps | 30.7 ps | X22 | 32.7 ps | LX7 |
| Clock pin slew at TT | at most 60 ps | 35.2 ps | X22 | 38.6 ps | LX7 |
| Routing | no judged marker | pass | X22 | pass | LX7 |
| DRC, LVS, equivalence | pass | pass (DRC on 44 of 216 windows) | X22 | pass (DRC on 52 of 260 windows) | LX7 |
| Static IR drop | at most 2.5% | 1.02% (7.1 mV) | X22 | 1.02% (7.1 mV) | LX7 |
| Die area | at most 21,100 / 24,300 um2 | 21,042 um2 | X22 | 24,224 um2 | LX7 |
| Utilization (cells, taps, banks) | 52%, within one point | 52.9% | F22 | 52.9% | LF8 |
| SLVT share | at most 32% | 21.8% | F22 | 22.3% | LF8 |
| Scan | 16 chains, one domain each | 16 chains, shift passes | F22 | 16 chains, shift passes | LF8 |
| Four-state reset run | no unknown control output | pass | F22 | pass | LF8 |
| Window restart run | `trk_fill` zero through each restart | pass | V8 | pass | V8 |
| Stage margins | each loss within its stage's margin | pass | F22 | pass | LF8 |
| Correlation, worst 1,000 endpoints | 95% within 20 ps | 82.6% (open) | F22 | 79.3% (open) | LF8 |

Power at the workload's activity is 82.7 mW for the 12-lane block and 87.2
mW for the derivative (runs X22, LX7). Power, the drop and the figures on
the banks rest on their typical-only view and are estimates. Detailed route
took 45.8 minutes at 23.5 GB (F22) and 49.6 minutes at 29.1 GB (LF8), one
after the other.

Release 1.8 is compared with releases 1.6 and 1.7 in "Runs Q19 to LX7:
release 1.8", section 6. The layouts from placement on are those of release
1.6, so every figure from the tree on equals F18's and LF4's, and the
12-lane block's setup at SS is back at +23.3 ps (+11.3 ps in release 1.7).

Release 1.7 is compared with release 1.6 in "Runs Q18 to LX6: release 1.7",
section 5.

Release 1.6 is compared with release 1.5 in "Runs Q17 to LX5: release 1.6",
section 6.

Release 1.5 is compared with release 1.4 and with the derivative's
lane-order pass in "Runs L6 to LX4: release 1.5", section 5.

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
| `tests/` | directed cases (written by the generator), CI and sign-off steps, four-state, window restart and scan shift simulations |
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
the window restart simulation, each with its seen-to-fail copy, for both
levels, runs `signoff run --only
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
levels side by side; their detailed routes and sign-off runs take one lock
(`ROUTE_LOCK`), so that no two run at once. `SIGNOFF_LEVELS=stripe_splitter_16`
narrows it to one level.

`make place`, `make cts`, `make groute`, `make droute`, `make eco`, `make
finish`, `make gds` and `make views` run the flow to each stage. A stage runs again only
when the content of its scripts, settings, constraints or the stage before
it changes. `make grid_drop` estimates the supply drop on the placed design.
`make estimate_fit` fits the per-layer and via RC of the global-route
estimate to the final database's extraction, `make correlation_estimate_fit`
times the correlation with that fit, and `make hold_correlation` and `make
guide_fidelity` report the hold correlation and how closely detailed route
keeps to its guides. `make swap_cost` lists what each of the ECO stage's
swaps cost the setup at SS and the hold at FF through the cell, and `make clock_estimate` how much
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
four-state and window restart simulations, each with its seen-to-fail copy, the equivalence proof
of the window unit's surviving mutant, the floorplan, utilization, scan chain and SLVT targets on the final
database, the kit's RC in the final database (with a copy that must fail),
clock skew, the global-route setup and hold correlations, the ECO's reading
against the final extraction (`make eco_floor`, with a copy that must fail),
the guide report, the stage margins, the RC fit, the worst paths (with the
worst hold path from each input group at SS and FF), the delay cells and
the swap costs. `build/` is the output folder. In release 1.7, `make
signoff` took 169 minutes on 15 cores from an empty `build/`, each level's
flow on 8 threads (runs F19 and LF5).

## Derivative with 16 lanes

The level `stripe_splitter_16` is the same RTL with `SPLITTER_LANES=16`, so
that a row of 4,096 beams takes 256 cycles. Its outline is fixed at a core
of 185.76 by 123.12 um and a die of 190.08 by 127.44 um (24,224 um2), a goal
of the locked limits. In release 1.8 (run LF8, sign-off run LX7, commit
cc70350) it passes the sign-off command with 28 checks, as in releases 1.5
to 1.7 (LX4 to LX6). Its records are "Runs L1 to LX3: 16-lane derivative",
"Runs L6 to LX4: release 1.5", "Runs Q17 to LX5: release 1.6", "Runs Q18
to LX6: release 1.7" and "Runs Q19 to LX7: release 1.8"; the integration
notes, section 12, give its outline, pins and row cycles.

- Lanes: placed freely. On the fixed outline, two columns of eight lanes in
  lane order (run L7) routed with 2.4% more wire and 38.2 ps less setup at
  global route than free lanes (run L6), and the placer stretched their
  lanes again; free lanes stay within 4.0:1 (specification, section 7.6).
- Port hold: the flow picked the port budgets' reference pin before reading
  any parasitics and read the track word inputs 29.9 ps better at FF than
  the command (run Q13 on LF2). Each stage now reads its constraints between
  two readings of its parasitics; on LF3 every input group's final hold
  equals the command's within 0.01 ps at SS and FF.
- Clocks: the tree stage gives a register that the tree builder left on a
  branch net a leaf buffer of its own (LF2's `u_track.release_block`, 127.7
  ps of slew at TT); LX4's worst clock-pin slew is 26.1 ps and its core_clk
  port skew 30.3 ps. The ECO stage's slew round swaps the driver of a pin
  over its slew limit to a faster threshold voltage.
- Margins: the stage-margin script passes on LF8. Placement gives each
  `in_clk` gate its own advance, measured on LF5's tree, and leaves the
  `core_clk` gates on the ideal clock; the rest of the `in_clk` loss lies
  on the input word gate's enable from `pix_valid`, which the tree stage's
  hold repair delays with two cells (79.0 ps in LF4), and is the clock's
  allowance of 89 ps.

## Release 1.5

Release 1.5 is commit 533da93 (flow runs F17 and LF3, sign-off runs X17 and
LX4); the record is "Runs L6 to LX4: release 1.5". The derivative passed the
sign-off command with 28 checks on its fixed outline. The 12-lane block
failed `routing` on one `Corner_Spacing` marker on M3 that the router's own
check had not reported. `flow/route_repair.tcl`, which is not a stage of the
flow, CI or `make signoff`, reroutes listed nets on that routed database
(the 12-lane `5_2_route.odb` of commit 533da93); it stopped with DRT-1231
on a first try and was stopped unfinished on a second. The routes of
releases 1.6 to 1.8 have no marker and need no repair.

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
