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
and the run that gave it. Timing rests on the SRAMs' typical-only views and
is an estimate. The block is not signed off: the whole `signoff run` on run
F1 (`runs/first_full_pass.rst`) ends in `SIGNOFF OPEN`, with 24 checks
passed and `slack`, `electrical`, `ir`, `drc` and `rtl` open. Every miss
stands in `signoff/pending`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_msps`) | at least 320 MS/s | 535 MS/s | bench `test=workload` |
| Rotator latency | at most 6 cycles | 6 | bench `test=workload` |
| Read latency | at most 5 cycles | 5 | bench `test=workload` |
| Smoothing after the last training bin | at most 4,500 cycles | 4,112 | bench `test=workload` |
| Bench, 12 runs | all pass | 12 of 12 on RTL, synthesized and final netlists | F1 sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | passes | F1 sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 17 of 20 | sign-off `mutants` on `14067a4` (`tests/cases/README.rst`, Section 5) |
| Size | about 50,000 cells | 118,630 synthesized, 127,801 final (TAPS 3) | F1 |
| Outline | west edge 1.2 times north, 53% | 226.8 x 272.16 um, 53.20% | F1 final report |
| Setup, `func`, SS | slack at least 0 | -10.3 ps on 4 endpoints (missed) | F1 sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | -47.3 ps at SS, -38.1 ps at FF, scan inputs only (missed) | F1 sign-off `slack` |
| Port registers near the mean arrival | sign-off `clocks` | passes | F1 sign-off |
| Scan | 16 chains, per domain, within 10% | 15 x 985 or 986 (`clk_core`), 1 x 335 (`clk_cfg`); shift simulation passes | F1 |
| Routing | M2 to M7, no overflow, no DRC | no overflow, 0 router markers | F1 |
| DRC | no marker beyond a stock block's | 218 in two rules of the grid's via stacks (missed) | F1 sign-off `drc` |
| LVS | passes | passes (SRAMs as black boxes) | F1 sign-off `lvs` |
| Static IR drop | 2% per rail | VSS 5.29%, VDD 3.29% (missed) | F1 sign-off `ir` |
| Power on the workload | reported | 51.1 mW at TT | F1 sign-off `power` |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 0%, RVT 74.6% of cells, before any recovery | F1 final report |
| TT leakage | reported before and after recovery | 0.841 mW (0.773 mW SRAM estimate); no recovery run yet | F1 final report |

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
| `signoff` | `signoff run signoff/whipbird_sync.toml --only lock,design,bench,mutants,coverage` | 2 (`CI_SIGNOFF_CORES`) |
| `model` | model self-tests (`pytest`) | 1 |
| `place-gp` | synthesis, floorplan and global placement (`make place-gp`) | 2 (`CI_FLOW_CORES`) |
| `check-floorplan` | `scripts/check_floorplan.tcl` on the global placement, chains included | 1 |
| `early` | `signoff run --early` on the global placement | 3 |

Cell keep-outs and `check_placement` need a legal placement, so only
`make check-floorplan` on the detailed placement judges them, outside CI.

The table gives two clean-checkout runs of `.ci/run` on 20 December 2026,
with the 4 threads pinned above. The machine was shared with a place-and-route run and other jobs (load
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

Both runs missed the 20-minute aim. The flow hardly gains from more
threads, because synthesis runs on one and global placement (9.5 and 12.7
minutes) kept 1.4 to 1.5 threads busy on average, most of its time going
to its two timing-driven repair passes. In `signoff`, the mutants take
almost the whole time.

## Sign-off

```
make signoff
```

It rebuilds every result from the committed files (`make finish`, about
three hours on 8 threads), runs the whole `signoff run
signoff/whipbird_sync.toml`, and then the project's own checks of what the
command does not measure: the four-state reset run (`make xcheck`), the scan
shift simulation of the final netlist (`make scan-shift`), utilization,
density, Vt shares, TT leakage and pin order of the final database (`make
final-report`), clock insertion delay and skew per corner (`make
clock-report`), and the feed points against the final grid (`make
power-sources`). `make views` writes the hand-off views (GDS, LEF, Liberty
per corner, netlist, SPEF, DEF, SDC, pin order) to `build/views`. It is not
part of CI. `doc/flow.rst` describes the stages and the checks.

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
| `tests/` | vector generator, generated bench cases, model self-tests, the reset check's failing case |
| `constraints/` | one SDC per mode, `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl hooks by stage |
| `scripts/` | pin order, floorplan and chain checks, final report, clock report, feed points, reset and scan runs, bench runner, layout picture |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `doc/` | specification, interface, floorplan, flow, review table, integration notes |
| `runs/` | table of runs, a record of each run that decided something, report excerpts, pictures |

## Open items

Every open sign-off item stands in `signoff/pending`. The main ones are:

- Setup misses by 10.3 ps on four `clk_cfg` to `clk_core` paths: the
  `clk_cfg` delay stage was sized on placement estimates and is 64 ps late
  on the routed tree.
- Hold misses by up to 47.3 ps from the `scan_in` ports, which run F1's
  flow did not yet constrain; the committed `func.sdc` does.
- Slew is over the limit on five pins, the static IR drop is 5.29% (VSS)
  and 3.29% (VDD) against 2% at the south-west SRAM, and the grid's via
  stacks from M5 to M8 break two DRC rules.
- The `rtl` check pairs 1,204 registers wrongly or not at all, on names
  of unpacked arrays; `equiv` and `gatesim` pass.
- The repair stage on the routed database (`make eco`), Vt recovery and
  `make views` have not been run. The block is about twice the planned
  size.
- Run F1 was built before the scan ports got their functional budget and
  before the stitcher's final order (`runs/first_full_pass.rst`).
