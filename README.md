# Whipbird-SYNC

Whipbird-SYNC (`whipbird_sync`) is the synchronization and channel-estimation
front end of a 2x2 Wi-Fi 7 client modem for 320 MHz channels. It detects a
packet on the 20 MS/s primary streams of both antennas, measures carrier
offset and symbol timing, derotates the 320 MS/s wideband streams, estimates
and smooths the four channels of the two-stream long training field, serves
them to the equalizer, and tracks pilot phase and sampling offset. It is one
flat ASAP7 block at 1.0625 GHz with six SRAM macros.

![routed layout](runs/figures/routed.png)

## Release 1.1

Release 1.1 lowers the workload power by clock gating: every register
bank that loads under a condition, and each SRAM, is clocked only in the
cycles that use it (`doc/spec.rst` Section 10.5). It also repairs five
faults of the RTL and the balance of the two clocks:

- A packet end by `wb_end` is taken at the port transfer in every unit,
  so every transfer after it belongs to the next packet (`doc/spec.rst`
  Sections 4 and 6).
- A detection that meets an end is reported with `DETECT` and `END` both
  set, or dropped if its test is still running, and the packet flag
  always clears (Section 4).
- A new training in data restarts the count of data marks, so no mark
  waits for the fit of its own symbol, and a data bin queued ahead of the
  training leaves the bin intake without reaching pilot tracking
  (Sections 6, 7.3 and 9).
- Equalizer reads accepted in data are answered before a new training
  writes the SRAMs, and `eq_rd_ready` is low from the edge after the
  training's first bin (`doc/interface.rst` Section 3).
- A core reset request is held until it is granted, however short the
  pulse on `rst_core_n` (Section 10.4).
- Each clock pin drives one `BUFx4_ASAP7_75t_L`, so the balance of the
  two trees no longer depends on the chip's clock driver
  (`doc/integration.rst` Section 3).

Each RTL repair has a directed case of the testbench that fails on the
RTL of `db25b71` and passes now, and the cases run inside the twelve
sign-off runs (`runs/repairs_k1.rst`, Section 2). Run K2
(`runs/signoff_k2.rst`) built release 1.1 from an empty build with one
`make signoff NUM_CORES=8`. Its sign-off failed `clocks`, since three
registers on port paths arrived up to 66.1 ps after the mean `clk_core`
arrival at SS against the bar of 47.1 ps, and `faults`, whose failing RTL
copy predated the repairs and was taken again. A tree step after the
clock tree (`flow/port_clock.tcl`, `doc/flow.rst` Section 4) now lifts
the leaves of such registers one stage up the tree, or sizes a tree
buffer up, and keeps each change only where timing shows it helps. Run
K3 (`runs/signoff_k3.rst`) is `make signoff NUM_CORES=8` of commit
`1779bf7` on K2's build: the stamps held synthesis and placement, and
every stage from the clock tree on ran again, through the whole sign-off
run. That sign-off passed every check but `clocks`, whose only failed
item was the stale pending row of K2's port skew: the port registers
lay within 36.1 ps of the mean at SS. With the rows taken out of
`signoff/pending` (`66586e1`), the whole `signoff run --record` on K3's
database ended `SIGNOFF PASS whipbird_sync: 29 passed`, and `signoff run
--release` beside it `SIGNOFF PASS whipbird_sync: 30 passed`
(`runs/reports/K3_signoff.txt`). Release 1.1 is signed off on run K3.

The targets table below gives K3 beside release 1.0. No ECO or metal
change of an earlier layout is needed, since K3 builds the block from
the clock tree on, on K2's placement of the same files. Release 1.0,
commit `870276a`, stays buildable from that commit.

## Targets and results

The table gives each target with release 1.0's result (run F5, one
`make signoff` in a clean checkout of commit `3bef535`, RTL `621842e`,
`SIGNOFF PASS`, `runs/closure_f5.rst`) and release 1.1's (run K3, `make
signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 12"` of `1779bf7` on K2's
placement, and the whole sign-off run again on `66586e1`,
`runs/signoff_k3.rst`). Timing rests on the SRAMs' typical-only views
and is an estimate, as is the SRAMs' part of the power.

| Target | Limit | 1.0, F5 | 1.1, K3 | Run of 1.1 |
|---|---|---|---|---|
| Lane throughput (`bench_lane_msps`) | at least 320 MS/s | 535 MS/s | 535 MS/s | K3 sign-off `bench`, `test=workload` |
| Rotator latency | at most 6 cycles | 6 | 6 | K3 sign-off `bench` |
| Read latency | at most 5 cycles | 5 | 5 | K3 sign-off `bench` |
| Smoothing after the last training bin | at most 4,500 cycles | 4,112 | 4,112 | K3 sign-off `bench` |
| Bench, 12 runs | all pass | 12 cases, all pass on RTL, synthesized and final netlists | 12 runs playing 19 cases, all pass on RTL and both netlists | K3 sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | passes | 98.9% and 98.1% | K3 sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 17 of 20 | 26 of 30, 19 of 20 | K3 sign-off `mutants` (`tests/cases/README.rst`, Section 5) |
| Power on the workload, TT | at most 36.0 mW in 1.1 | 51.16 mW | 22.24 mW | K3 sign-off `power` |
| Standard cells' power | at most 12.0 mW in 1.1 | 19.24 mW | 5.39 mW | K3 sign-off `power` (total less `macro_power_mw`) |
| Workload energy | at most 4,191 nJ in 1.1 | 5,955.8 nJ | 2,589.1 nJ | K3 sign-off `power` |
| Size | about 50,000 cells | 117,469 synthesized, 127,425 final (TAPS 3) | 109,179 synthesized, 121,107 final | K3 sign-off `size`, final report |
| Outline | west edge 1.2 times north, 53%, die at most 61,726 um2 | 226.8 x 272.16 um, 53.15% | 226.8 x 272.16 um, 52.31% | K3 final report, sign-off `goals` |
| Setup and hold, every mode and corner | slack at least 0 | setup +4.7 ps, hold +0.4 ps | setup +10.2 ps, hold +4.0 ps | K3 sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | passes | passes | K3 sign-off `electrical` |
| Port registers near the mean arrival | 5% of the period (47.1 ps) | passes | 36.1 ps at SS, 31.5 ps at TT, 29.2 ps at FF (K2: 66.1 ps at SS) | K3 sign-off `clocks` |
| Clock pin misalignment tolerated | stated | \- | `clk_core` early 15.8 ps, late 117.7 ps at SS (14.5 and 41.0 ps at FF) | K3 `make clock-report` (`doc/integration.rst` Section 3) |
| Scan | 16 chains, per domain, within 10% | 15 x 984 or 985, 1 x 335; shift passes | 15 x 984 or 985, 1 x 337; shift passes | K3 `make scan-shift` |
| Routing | M2 to M7, no overflow, no DRC | passes | no overflow, 0 router violations; passes | K3 global and detailed route, sign-off `routing` |
| DRC | no marker beyond a stock block's | passes | passes | K3 sign-off `drc` |
| LVS | passes | passes | passes | K3 sign-off `lvs` |
| Static IR drop | 2% per rail | VSS 1.07%, VDD 1.00% | VDD 0.57% (4.0 mV), VSS 0.36% (2.5 mV) | K3 sign-off `ir` |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 0%, RVT 80.3% of cells | SLVT 0%, RVT 78.6% of cells (56.8% of area) after recovery, 72.0% before | K3 final report |
| TT leakage | reported before and after recovery | 0.843 and 0.835 mW | 0.843 and 0.837 mW (standard cells 70.0 to 63.7 uW; 0.773 mW SRAM estimate) | K3 final report |
| `rtl` check | passes | passes | passes (35 of 47,523 compare points on random cycles) | K3 sign-off `rtl` |
| Hand-off views | netlist, SPEF, SDC and Liberty agree with the block | passes | passes: netlist within 0.01 ps, Liberty within 0.71 ps (10 ps margin) | K3 `make views-check` |

## RTL freeze

The RTL is frozen at commit `621842e`, which run F1 implemented. From here
on, a change to `rtl/` needs a reason from a report, a review finding or a
failing test, and coverage is part of CI.

## Test command

```
make test
```

This is the CI test, which `.ci/run` calls after installing the Python
packages of `requirements.txt`. The flow goes through global placement
only, where the scan chains are stitched. The steps are listed below in
the order in which they start. `signoff` runs in the background from the
start, `check-floorplan` starts when the global placement is written, and
`early` when both `place-gp` and `signoff` have ended. The target fails
when a step fails or cannot start, and names the step. The logs are in
`build/ci`.

| Step | What it runs | Threads |
|---|---|---|
| `signoff` | `signoff run signoff/whipbird_sync.toml --only lock,design,bench,mutants,coverage` | 4 (`CI_SIGNOFF_CORES`) |
| `model` | model self-tests (`pytest`) | 1 |
| `place-gp` | synthesis, floorplan and global placement (`make place-gp`) | 8 (`CI_FLOW_CORES`) |
| `check-floorplan` | `scripts/check_floorplan.tcl` on the global placement, chains included | 1 |
| `early` | `signoff run --early` on the global placement | 11 |

Cell keep-outs and `check_placement` need a legal placement, so only
`make check-floorplan` on the detailed placement judges them, outside CI.

The flow's 8 threads are the count of the full run (`make signoff
NUM_CORES=8`), so CI places the very database that the signed-off run
placed: a clean clone's `.ci/run` wrote a global placement with run F5's
checksum (`runs/closure_f5.rst`, Section 5).

CI times, each a clean clone's `.ci/run` with an empty HOME:

| Run | Threads (flow, sign-off) | Machine | `signoff` (s) | `place-gp` (s) | `early` (s) | Whole test (s) |
|---|---|---|---|---|---|---|
| landing CI, 20 December 2026 | 4, 8 | CI | | | | 1,276 |
| landing CI, 21 December 2026 | 4, 8 | CI | | | | 1,391 |
| clone, 21 December 2026 | 4, 8 | this one, alone | 392 | 1,160 | 198 | 1,365 |
| clone, 21 December 2026 | 8, 6 | this one, with run F5's global routing beside it (load near 15) | 414 | 1,137 | 189 | 1,330 |
| clone of `065090a`, 21 December 2026 | 8, 4 | this one, with the end of run F5's sign-off beside it for its first 8 minutes | 557 | 1,034 | 185 | 1,225 |
| clone of `6dcc742` (1.1 RTL), 21 December 2026 | 8, 4 | this one, with run H2's clock tree stage on 8 threads beside it throughout | 616 | 1,162 | 225 | 1,398 |
| landing CI of `53fb970` (1.1 RTL with the repairs), 22 December 2026 | 8, 4 | CI | | | | 925 |

The first six are over the 20-minute aim. The landing CI of `53fb970`,
which carries release 1.1's RTL with the repairs, took 925 s, within the
aim and under release 1.0's 1,225 s; it is one run, and its steps' times
are not on record. The critical path is synthesis
(one thread), the floorplan and global placement, then the early run,
while the sign-off checks beside them end long before. Global placement
spends most of its time in its two timing-driven passes; with one pass
the placement's setup WNS went from -293 to -432 ps and its TNS doubled, and with passes that keep no repair
it grew to -846 ps and took longer (`runs/closure_f5.rst`, Section 5), so
the placer's settings stay. In the last run, Yosys took 285 s (252 s in
run F5, where nothing ran beside synthesis but one placement) and global
placement 613 s; both wrote F5's results (global placement checksum
`698f23e8`).

## Sign-off

```
make signoff
```

It rebuilds every result from the committed files (`make finish`, which
runs the routed repair and leakage recovery stages before the final views),
builds the views that sign-off compares, runs the whole `signoff run
signoff/whipbird_sync.toml` (with `SIGNOFF_ARGS`, for example `--record
-j 10`) in the background, and beside it the project's own checks of what
the command does not measure: the four-state reset run (`make xcheck`), the scan
shift simulation of the final netlist (`make scan-shift`), utilization,
density, Vt shares, TT leakage and pin order of the final database (`make
final-report`), clock insertion delay and skew per corner (`make
clock-report`), the feed points against the final grid (`make
power-sources`) and the views check below (`make views-check`). `make views` writes the hand-off views (GDS, LEF, Liberty
per corner, netlist, SPEF per corner, DEF, SDC per mode and corner, pin
order) to `build/views`, and `make views-check` times them as an
integrator would and holds them to the block's own port timing. Neither
is part of CI. `doc/flow.rst` describes the stages and the checks. Run F5,
`make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 10"` in a clean
checkout, took 4 h 58 min: 3 h 51 min to the final database (2 h 15 min
of it in detailed routing, which peaked at 41.6 GB), 9 minutes for the
views and 59 minutes for the sign-off run with the checks beside it.
Run K2 of release 1.1 took 1 h 44 min from an empty build to the end of
the block's detailed routing (1 h 15 min of it in the router, peak 43.2
GB). Run K3 started at the clock tree on K2's placement: 21 minutes for
the tree stage with its port register step, 11 minutes of global route,
1 h 18 min of detailed route (peak 43.9 GB), 1 h 26 min in the routed
repair stage, which routes the block again, about 14 minutes for
recovery and the final views, and 25 minutes for the sign-off run with
the checks beside it, 3 h 56 min in all.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/whipbird_sync.toml` signs the
block off. It also needs OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog (reset and scan
shift runs), KLayout, ImageMagick (`make picture`, `make picture-routed`)
and Python 3 with numpy and pytest.

`whipbird_sync` is the only level and is flat, so there is no separate
flat-timing script.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reset and scan shift benches, SRAM and clock-gate models |
| `model/` | bit-exact Python reference model |
| `tests/` | vector generator, generated bench cases, model self-tests, the reset check's failing case, the views check's wrapper, the lockstep check against release 1.0, the power estimate's bench wrapper |
| `constraints/` | one SDC per mode, `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl hooks by stage |
| `scripts/` | pin order, floorplan and chain checks, final report, clock report, gate and flop reports, power by unit, power estimate before routing, feed points, reset and scan runs, bench runner, layout picture, hand-off views and their check |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `doc/` | specification, interface, floorplan, flow, review table, integration notes |
| `views/` | committed hand-off LEF abstract and pin-order file, written by `make views` |
| `runs/` | table of runs, a record of each run that decided something, report excerpts, pictures |

## Open items

Release 1.0 passes every check on run F5, and release 1.1 on run K3,
with `signoff run --release` too; `signoff/pending` lists nothing. What is still open or rests on a limited base:

- K3's layout was built from the clock tree on, on the placement that
  K2 made from the same files; no single `make signoff` from an empty
  build has run on `1779bf7` or later. The whole sign-off run that
  signs 1.1 off ran alone on K3's database after the pending rows were
  taken out, since the first one inside `make signoff` failed only on
  them (`runs/signoff_k3.rst`, Section 6).
- The port register step after the tree (`flow/port_clock.tcl`) judges
  on placement parasitics with an aim and a limit taken from K2's
  routed shift (2 to 12 ps). K3's worst port register came out at
  36.1 ps at SS once routed, 11 ps inside the bar; a tree that routing
  shifts more could still miss it, and the step does not act on early
  registers.
- The routed repair stage routes the whole block again when an edit took
  any wire off (77 minutes on K3), since routing only the changed nets on
  top of the kept wires did not converge in K2. The misalignment
  tolerated at the clock pins (`doc/integration.rst` Section 3) is the
  worst crossing slack of each corner, which assumes one shift for every
  register of a domain.
- After an end by `CTRL.ABORT` in data, `eq_rd_ready` stays high for one
  more cycle, so a read can be taken on the edge after the end (the
  interface document's figure of one cycle covers it).
- A new training inside a training keeps the NCO's count of data marks,
  so a data mark 2 that waits goes on waiting through it and takes
  `OFS(2)` of the restarted pilot tracking (`doc/spec.rst` Sections 6,
  7.3 and 9). The `retrain_train` case tests this in eleven packets,
  with the new training's first bin taken from 3 edges before to 3
  edges after the waiting mark, and passes on the RTL of `a29f345` in
  run `+test=streams` (`tests/cases/README.rst` Section 4.4). Like the
  other cases it judges the ports only.
- Lockstep against release 1.0 masks the ports in the windows the
  repairs change, so a fault seen only there rests on the directed cases.
- The committed LEF abstract and pin-order file are release 1.0's. K3's
  sign-off held the built ones equal to them (`rebuilt`).
- In release 1.1 the tree builder balances gated branches against the
  free-running ones coarsely: run H1 needed 9,894 hold buffers against
  7,130, and its worst path at global route (-4.7 ps) launches 135 ps
  later than it captures.
- Mutant survivors that the prover did not decide are argued in
  `tests/cases/README.rst` Section 5, not proved. Four of the five of the
  default draw on the repaired RTL (26 of 30 and 19 of 20, the first at
  its bar) change no port in any sequence, and the fifth acts only while
  `scan_mode` is high, where the specification defines no function of
  the AXI port. Those of the seed 1 draw on the 1.1 RTL are reasoned
  there too.

- CI time rests on one run within the 20-minute aim: the landing CI of
  `53fb970` took 925 s, while every clean clone on this machine, beside
  other runs, took 1,225 s to 1,398 s. Synthesis and global placement,
  with its two timing-driven passes, set the time (section "Test
  command" above).
- The routed repair stage mends hold only by threshold swaps and by one
  `BUFx2_ASAP7_75t_R` in front of each endpoint under the margin, chosen
  in one round, since the timer loses the wire of a net that a buffer
  splits; it adds no slew or setup buffer. Its route
  runs in a session without the extraction, after run F3 ran out of the
  machine's 47 GB with both in one session.
- The `clk_cfg` aim rests on two runs' shift (F2 +55.6 ps, F3 +55.9 ps at
  SS), finding R4-2 of the design review.
- The Liberty views are scalar in their checks and hold at the clock and
  input drive of the hand-off SDC; a chip tree with another clock slew at
  the block's pins moves the block's insertion delay with it.
- Timing, power and leakage of the SRAMs rest on their typical-only
  abstract views (10% derate at every corner) and are estimates.
- The block is about twice the planned 50,000 cells.

## Release notes

### 1.1

Version 1.1 of `whipbird_sync` is run K3 (`runs/signoff_k3.rst`): RTL
of `a29f345` (clock gating, the five RTL repairs and the clock pin
buffers), placed by run K2 from the same files and built from the clock
tree on by `make signoff NUM_CORES=8` on the flow of commit `1779bf7`,
which adds the port register step after the tree. Its sign-off run on
`66586e1` ended `SIGNOFF PASS whipbird_sync: 29 passed`, and `signoff
run --release` `SIGNOFF PASS whipbird_sync: 30 passed`
(`runs/reports/K3_signoff.txt`). The project's own checks passed on the
same database. Run
K2 (`runs/signoff_k2.rst`), the first build of 1.1, failed sign-off's
port skew item (66.1 ps at SS against 47.1 ps) and its `faults` check on
a stale failing case, both mended since.

The figures against release 1.0 are given below, each with its run; K2's
column is the failed build of 1.1.

| Figure | 1.0 | 1.1, K2 | 1.1, K3 | Runs |
|---|---|---|---|---|
| Power on the workload, TT | 51.16 mW | 22.24 mW | 22.24 mW | F5, K2 and K3 sign-off `power` |
| Standard cells | 19.24 mW | 5.39 mW | 5.39 mW | F6, K2 and K3 sign-off `power` |
| SRAMs (estimate) | 31.93 mW | 16.85 mW | 16.85 mW | F6, K2 and K3 sign-off `power` |
| Clock network | 9.18 mW | 2.81 mW | 2.81 mW | F6, K2 and K3 sign-off `power` |
| Workload energy | 5,955.8 nJ | 2,588.6 nJ | 2,589.1 nJ | F6, K2 and K3 sign-off `power` |
| Cells after synthesis | 117,469 | 109,179 | 109,179 | F5, K2 and K3 sign-off `size` |
| Cells in the final database | 127,425 | 121,130 | 121,107 | F5, K2 and K3 final report |
| Utilization | 53.15% | 52.31% | 52.31% | F5, K2 and K3 final report |
| Setup and hold, worst | +4.7 and +0.4 ps | +10.0 and +1.6 ps | +10.2 and +4.0 ps | F5, K2 and K3 sign-off `slack` |
| Port registers from the mean arrival, func, SS | passes | 66.1 ps (bar 47.1 ps) | 36.1 ps | F5, K2 and K3 sign-off `clocks` |
| Static IR drop, VDD and VSS | 1.00% and 1.07% | 0.59% and 0.36% | 0.57% and 0.36% | F5, K2 and K3 sign-off `ir` |
| TT leakage after recovery | 0.835 mW | 0.837 mW | 0.837 mW | F5, K2 and K3 final report |
| Mutants, all and control | 27 of 30, 17 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | F5, K2 and K3 sign-off `mutants` |
| Bench | 12 runs of 12 cases | 12 runs of 19 cases | 12 runs of 19 cases | F5, K2 and K3 sign-off `bench` |
| Wall time of `make signoff` | 4 h 58 min | 5 h 13 min, with two stopped route sessions of the routed repair stage (1 h 23 min) | 3 h 56 min from the clock tree on | F5, K2 and K3 |

The hand-off views are written by `make views` as for 1.0, and
`doc/integration.rst` gives 1.1's clocks, misalignment and power. The
known limitations are the open items above.

### 1.0

Version 1.0 of `whipbird_sync` is run F4 (`runs/closure_f4.rst`), which
run F5 (`runs/closure_f5.rst`) rebuilt from a clean checkout with `make
signoff` to the same netlist, DEF and SPEF: RTL
`621842e`, every stage built from the stage inputs committed now on 8
threads. It passed the release bars: `signoff run
signoff/whipbird_sync.toml --release` ended `SIGNOFF PASS whipbird_sync:
31 passed; not applicable: frozen, antenna, levels`
(`runs/reports/F4_release.txt`), after F4's recording run had ended
`SIGNOFF PASS` (30 passed); `runs/signoff.csv` now comes from F5's
recording run and holds the same figures. The project's own
checks (reset, scan shift, final report, clock report, feed points,
views check) passed on the same database.

The hand-off consists of the views that `make views` writes to
`build/views` (GDS, LEF abstract, DEF, netlist, SPEF per corner, hand-off
SDC per mode and corner, Liberty late and early views per corner, pin
order), of which the LEF abstract and the pin-order file are committed
under `views/`. `doc/integration.rst` gives what the chip needs: pins,
supplies and drop, clocks per corner, port budgets, resets, scan, power,
Vt and leakage, and how to read the Liberty views. Figures that rest on
the SRAMs' typical-only views are estimates. The known limitations are
the open items above.
