# Whipbird-SYNC

Whipbird-SYNC (`whipbird_sync`) is the synchronization and channel-estimation
front end of a 2x2 Wi-Fi 7 client modem for 320 MHz channels. It detects a
packet on the 20 MS/s primary streams of both antennas, measures carrier
offset and symbol timing, derotates the 320 MS/s wideband streams, estimates
and smooths the four channels of the two-stream long training field, serves
them to the equalizer, and tracks pilot phase and sampling offset. It is one
flat ASAP7 block at 1.0625 GHz with six SRAM macros.

![routed layout](runs/figures/routed.png)

## Release 1.1 in progress

The current commit carries the RTL of release 1.1. It lowers the
workload power by clock gating: every register bank that loads under a
condition, and each SRAM, is clocked only in the cycles that use it
(`doc/spec.rst` Section 10.5). It also repairs five faults of the RTL
and the balance of the two clocks:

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
RTL of `db25b71` and passes now, and the six cases run inside the twelve
sign-off runs (`runs/repairs_k1.rst`, Section 2). Release 1.1 is not
signed off. Its layout run K1 (commit `ff2a282`) routed the block with 0
detailed-route violations, and its routed repair stage then stopped on
its own check that no net lost its wires (120,442 nets with wires
against 120,451 before the repair): the stage's threshold trim of the
`clk_cfg` delay stage ran under incremental global routing. The stage
was mended in `f01e90d` (that trim first, hold buffers for misses no
swap can mend, the route in a session of its own) and `807621d` (a route
stopped by DRT-1231 runs again), and K1 continues from its routed
database with it. Until that run is signed off there is no
final database of 1.1, and the
table of targets further below still gives release 1.0, commit
`870276a`, which stays buildable from that commit. `signoff/pending`
lists the targets of 1.1 not yet shown. No ECO or metal change of an
earlier layout is needed, since K1 builds the block from synthesis.

The table gives what release 1.1 has measured so far, each figure with
its run.

| Figure | 1.0 | 1.1 so far | Run |
|---|---|---|---|
| Free-running `clk_core` flops | 6,022 | 314 | F6 and H1 synthesis (`runs/reports/H1_flop_clocks.txt`) |
| Clock gates | 9 | 186 | F6 and H1 synthesis |
| Cells after synthesis | 117,469 | 109,185 | F5 and K1 synthesis |
| Power on the workload, TT | 51.16 mW (sign-off) | 22.52 mW (estimate, clock tree stage, before the repairs) | F6 sign-off `power`; H2 (`runs/gating_h1.rst`, Section 4) |
| Standard cells | 19.24 mW (sign-off) | 5.69 mW (estimate) | F6; H2 |
| SRAMs | 31.93 mW (sign-off) | 16.83 mW (estimate) | F6; H2 |
| Workload energy | 5,955.8 nJ | 2,622 nJ (estimate) | F6; H2 |
| `bench_cycles` | 123,575 | 123,575 | sign-off `bench` on the repaired RTL, `84cb80a` |
| Bench, 12 runs | 12 cases | 12 runs playing 19 cases, all pass | sign-off `bench`, `f4e71fc` |
| Every output port against 1.0 in every cycle | \- | equal outside the repaired windows, 4 seeds of 500,000 cycles | `make lockstep`, `d963a60` |
| Coverage, lines and branches | passes | 98.9% and 98.1% | sign-off `coverage`, `84cb80a` |
| Mutants, default draw | 27 of 30, 17 of 20 | 26 of 30, 19 of 20 | sign-off `mutants`, `84cb80a` |
| Setup and hold after the tree's repair | -7.14 and +14.79 ps | +8.06 and +13.88 ps | F6 and K1 (`runs/repairs_k1.rst`, Section 4) |
| Setup and hold at global route | -12.5 and +15.0 ps | -3.4 and +15.0 ps | F6 and K1, `scripts/report_stage_paths.tcl` |
| Global route overflow | 0 | 0 | F6 and K1 |

The power of 1.1 is an estimate by `scripts/power_estimate.sh` before
routing and before the repairs, which read 51.78 mW on release 1.0's
global route and 51.15 mW on its final database, against sign-off's
51.16 mW. The SRAMs' part rests on their abstract views, and a compiled
SRAM gates its clock internally, so the real saving there is smaller
(`doc/integration.rst` Section 8.1).

## Targets and results

The table gives each target of the specification with the measured result
and the run that gave it. Run F5 (`runs/closure_f5.rst`) is one call of
`make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 10"` in a clean
checkout of commit `3bef535` (RTL `621842e`), `build/` an empty link: it
rebuilt every result from the committed files, and its whole `signoff run
signoff/whipbird_sync.toml --record` ended `SIGNOFF PASS` (30 passed; not
applicable: frozen, antenna, levels, record), with the project's own
checks passing on the same database. Later commits change only how CI
and the placement stage call the flow, with the same results
(`runs/closure_f5.rst`, Section 5). Timing rests on the SRAMs'
typical-only views and is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_msps`) | at least 320 MS/s | 535 MS/s | bench `test=workload` |
| Rotator latency | at most 6 cycles | 6 | bench `test=workload` |
| Read latency | at most 5 cycles | 5 | bench `test=workload` |
| Smoothing after the last training bin | at most 4,500 cycles | 4,112 | bench `test=workload` |
| Bench, 12 runs | all pass | 12 of 12 on RTL, synthesized and final netlists | F5 sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | passes | F5 sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 17 of 20 | F5 sign-off `mutants` (`tests/cases/README.rst`, Section 5) |
| Size | about 50,000 cells | 117,469 synthesized, 127,425 final (TAPS 3) | F5 synthesis and final report |
| Outline | west edge 1.2 times north, 53%, die at most 61,726 um2 | 226.8 x 272.16 um (61,725.9 um2), 53.15% | F5 final report, sign-off `goals` |
| Setup and hold, every mode and corner | slack at least 0 | passes: setup +4.7 ps, hold +0.4 ps, worst over modes and corners | F5 sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | passes | F5 sign-off `electrical` |
| Port registers near the mean arrival | sign-off `clocks` | passes | F5 sign-off `clocks` |
| Scan | 16 chains, per domain, within 10% | 15 x 984 or 985 (`clk_core`), 1 x 335 (`clk_cfg`); shift simulation passes | F5 placement, `make scan-shift` |
| Routing | M2 to M7, no overflow, no DRC | no overflow, 0 router markers; passes | F5 global and detailed route, sign-off `routing` |
| DRC | no marker beyond a stock block's | passes | F5 sign-off `drc` |
| LVS | passes | passes | F5 sign-off `lvs` |
| Static IR drop | 2% per rail | VSS 1.07% (7.5 mV), VDD 1.00% (7.0 mV) | F5 sign-off `ir` (`runs/figures/F5_ir_map.png`) |
| Power on the workload | reported | 51.2 mW at TT | F5 sign-off `power` |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 0%, RVT 80.3% of cells (59.0% of area) after recovery, 72.7% before | F5 final report |
| TT leakage | reported before and after recovery | 0.843 mW before, 0.835 mW after (standard cells 69.2 to 61.6 uW; 0.773 mW SRAM estimate) | F5 final report |
| `rtl` check | passes | passes (42 of 47,417 compare points on random cycles) | F5 sign-off `rtl` |
| Hand-off views | netlist, SPEF, SDC and Liberty agree with the block | passes: netlist, SPEF and SDC within 0.04 ps, Liberty within 2.98 ps (10 ps margin) | F5 `make views-check` |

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

Release 1.0 passes every check on run F5. For release 1.1,
`signoff/pending` lists the targets not yet shown. What is still open or
rests on a limited base:

- Release 1.1 with its repairs is not signed off. Run K1's routed repair
  stage stopped on 9 nets that lost their wires (`flow/eco.tcl`, its net
  check); the cause, read from its log, was mended in `f01e90d`
  (`runs/repairs_k1.rst`, Section 5). The mended stage's route then
  stopped on DRT-1231 (a pin without an access point) on a net that no
  edit touched; since `807621d` the stage takes such nets' wires off and
  routes again. That has not yet run to its end on K1.
- The clock pin misalignment that the cross-domain paths tolerate is
  known only from run C1's global route, 2.0 ps with `clk_core` early at
  SS (`doc/integration.rst` Section 3). The final database gives the
  figure that holds.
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
- Release 1.1 has not been routed, extracted or signed off: slack per
  mode and corner, electrical, gate-level simulation, `equiv`, `rtl`,
  power, IR drop, DRC, LVS, the Vt mix and TT leakage after recovery,
  the clock reports per corner and the hand-off views are all still to
  come (`runs/gating_h1.rst`, Section 5). The committed LEF abstract and
  pin-order file are release 1.0's; the outline, pins and grid are
  unchanged, so they are expected to stay equal.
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
