# Whipbird-SYNC

Whipbird-SYNC (`whipbird_sync`) is the synchronization and channel-estimation
front end of a 2x2 Wi-Fi 7 client modem for 320 MHz channels. It detects a
packet on the 20 MS/s primary streams of both antennas, measures carrier
offset and symbol timing, derotates the 320 MS/s wideband streams, estimates
and smooths the four channels of the two-stream long training field, serves
them to the equalizer, and tracks pilot phase and sampling offset. It is one
flat ASAP7 block at 1.0625 GHz with six SRAM macros.

![routed layout](runs/figures/routed.png)

## Targets and results

The table gives each target of the specification with the measured result
and the run that gave it. Run F4 (`runs/closure_f4.rst`) is run F3's
routed database (`runs/closure_f3.rst`, built from RTL `621842e` with the
stage inputs of commit `b0623c3`) with the stages after detailed routing
run again from the stage inputs of commit `db3ff81`; every stage's inputs
are those committed now. Its whole `signoff run signoff/whipbird_sync.toml --record`
ended `SIGNOFF PASS` (30 passed; not applicable: frozen, antenna, levels,
record), and the project's own checks passed on it. Timing rests on the
SRAMs' typical-only views and is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_msps`) | at least 320 MS/s | 535 MS/s | bench `test=workload` |
| Rotator latency | at most 6 cycles | 6 | bench `test=workload` |
| Read latency | at most 5 cycles | 5 | bench `test=workload` |
| Smoothing after the last training bin | at most 4,500 cycles | 4,112 | bench `test=workload` |
| Bench, 12 runs | all pass | 12 of 12 on RTL, synthesized and final netlists | F4 sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | passes | F4 sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 17 of 20 | F4 sign-off `mutants` (`tests/cases/README.rst`, Section 5) |
| Size | about 50,000 cells | 117,469 synthesized, 127,425 final (TAPS 3) | F3 synthesis, F4 final report |
| Outline | west edge 1.2 times north, 53%, die at most 61,726 um2 | 226.8 x 272.16 um (61,725.9 um2), 53.15% | F4 final report, sign-off `goals` |
| Setup and hold, every mode and corner | slack at least 0 | passes: setup +4.7 ps, hold +0.4 ps, worst over modes and corners | F4 sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | passes | F4 sign-off `electrical` |
| Port registers near the mean arrival | sign-off `clocks` | passes | F4 sign-off `clocks` |
| Scan | 16 chains, per domain, within 10% | 15 x 984 or 985 (`clk_core`), 1 x 335 (`clk_cfg`); shift simulation passes | F3 floorplan check, F4 `make scan-shift` |
| Routing | M2 to M7, no overflow, no DRC | no overflow, 0 router markers; passes | F3 global and detailed route, F4 sign-off `routing` |
| DRC | no marker beyond a stock block's | passes | F4 sign-off `drc` |
| LVS | passes | passes | F4 sign-off `lvs` |
| Static IR drop | 2% per rail | VSS 1.07% (7.5 mV), VDD 1.00% (7.0 mV) | F4 sign-off `ir` (`runs/figures/F4_ir_map.png`) |
| Power on the workload | reported | 51.2 mW at TT | F4 sign-off `power` |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 0%, RVT 80.3% of cells (59.0% of area) after recovery, 72.7% before | F4 final report |
| TT leakage | reported before and after recovery | 0.843 mW before, 0.835 mW after (standard cells 69.2 to 61.6 uW; 0.773 mW SRAM estimate) | F4 final report |
| `rtl` check | passes | passes (42 of 47,417 compare points on random cycles) | F4 sign-off `rtl` |
| Hand-off views | netlist, SPEF, SDC and Liberty agree with the block | passes: netlist, SPEF and SDC within 0.04 ps, Liberty within 2.98 ps (10 ps margin) | F4 `make views-check` |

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
| `signoff` | `signoff run signoff/whipbird_sync.toml --only lock,design,bench,mutants,coverage` | 8 (`CI_SIGNOFF_CORES`) |
| `model` | model self-tests (`pytest`) | 1 |
| `place-gp` | synthesis, floorplan and global placement (`make place-gp`) | 4 (`CI_FLOW_CORES`) |
| `check-floorplan` | `scripts/check_floorplan.tcl` on the global placement, chains included | 1 |
| `early` | `signoff run --early` on the global placement | 11 |

Cell keep-outs and `check_placement` need a legal placement, so only
`make check-floorplan` on the detailed placement judges them, outside CI.

The table gives two clean-checkout runs of `.ci/run` on 20 December 2026,
with 2 threads for the flow and 2 for sign-off (3 for `early`), the counts pinned then. The machine was shared with a place-and-route run and other jobs (load
average near 17 on 15 cores in the second run), so the times are
pessimistic. In the first run, the floorplan check found 8,726 open supply
pins of cells added during global placement, which the flow now ties
straight after it, and `early` had 2 threads.

| Step | First run (min) | Second run (min) |
|---|---|---|
| `signoff` | 18.2 | 19.5 |
| `place-gp` | 17.5 | 21.4 |
| `check-floorplan` | 0.5 | 0.5 |
| `early` | 6.5 | 5.7 |
| Whole test | 24.1 | 27.2 |

Both runs missed the 20-minute aim. The counts are now 4 and 8 (11 for
`early`), which leaves 3 of the 15 cores free. At these counts the CI of
the landing on 20 December 2026 passed in 1,276 s (21.3 minutes) in all,
and a clean clone's `.ci/run` with an empty HOME on this machine, alone,
on 21 December 2026 in 1,365 s (22.8 minutes), both over the aim. The
clone's steps:

| Step | Time (s) | Of which |
|---|---|---|
| `signoff` (background) | 392 | |
| `place-gp` | 1,160 | synthesis 406, floorplan 110, global placement 628 (its main step, with the two timing-driven passes, 585) |
| `check-floorplan` | 28 | |
| `early` | 198 | |
| Whole test | 1,365 | |

The flow hardly gains from more
threads, because synthesis runs on one and global placement (9.5 and 12.7
minutes) kept 1.4 to 1.5 threads busy on average, most of its time going
to its two timing-driven repair passes. In `signoff`, the mutants take
almost the whole time.

## Sign-off

```
make signoff
```

It rebuilds every result from the committed files (`make finish`, which
runs the routed repair and leakage recovery stages before the final views;
run F3 took about three and a half hours of stage time to the final
database on 8 threads), builds the views that sign-off compares, runs the
whole `signoff run
signoff/whipbird_sync.toml`, and then the project's own checks of what the
command does not measure: the four-state reset run (`make xcheck`), the scan
shift simulation of the final netlist (`make scan-shift`), utilization,
density, Vt shares, TT leakage and pin order of the final database (`make
final-report`), clock insertion delay and skew per corner (`make
clock-report`), and the feed points against the final grid (`make
power-sources`). `make views` writes the hand-off views (GDS, LEF, Liberty
per corner, netlist, SPEF per corner, DEF, SDC per mode and corner, pin
order) to `build/views`, and `make views-check` times them as an
integrator would and holds them to the block's own port timing. Neither
is part of CI. `doc/flow.rst` describes the stages and the checks.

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
| `tests/` | vector generator, generated bench cases, model self-tests, the reset check's failing case, the views check's wrapper |
| `constraints/` | one SDC per mode, `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl hooks by stage |
| `scripts/` | pin order, floorplan and chain checks, final report, clock report, feed points, reset and scan runs, bench runner, layout picture, hand-off views and their check |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `doc/` | specification, interface, floorplan, flow, review table, integration notes |
| `views/` | committed hand-off LEF abstract and pin-order file, written by `make views` |
| `runs/` | table of runs, a record of each run that decided something, report excerpts, pictures |

## Open items

`signoff/pending` is empty: nothing fails in sign-off or in the project's
own checks on run F4. What is still open or rests on a limited base:

- CI took 1,276 s (21.3 minutes) on its last landing and 1,365 s (22.8
  minutes) in a clean clone here, at 4 flow and 8 sign-off threads,
  against the 20-minute aim. The flow to global
  placement dominates it, and most of that goes to the placer's two
  timing-driven passes (section "Test command" above).
- `make signoff` has not been run as one target from a clean checkout.
  Run F4 resumed from run F3's routed database, whose stages were all
  run again from synthesis on with the stage inputs committed now, and its
  parts (`make finish`, `make views`, the whole sign-off, each project
  check) ran one by one (`runs/closure_f4.rst`, Section 7).
- The routed repair stage repairs by threshold swaps only, so it cannot
  add a hold or slew buffer. A repair with buffers needs a detailed route,
  which on run F3 ran out of the machine's 47 GB with the extraction
  loaded in the same session; with the extraction now in a session of its
  own this has not been tried again.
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

Version 1.0 of `whipbird_sync` is run F4 (`runs/closure_f4.rst`): RTL
`621842e`, every stage built from the stage inputs committed now on 8
threads. It passed the release bars: `signoff run
signoff/whipbird_sync.toml --release` ended `SIGNOFF PASS whipbird_sync:
31 passed; not applicable: frozen, antenna, levels`
(`runs/reports/F4_release.txt`), after the recording run that wrote
`runs/signoff.csv` had ended `SIGNOFF PASS` (30 passed). The project's own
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
