# Whipbird-SYNC

Whipbird-SYNC (`whipbird_sync`) is the synchronization and channel-estimation
front end of a 2x2 Wi-Fi 7 client modem for 320 MHz channels. It detects a
packet on the 20 MS/s primary streams of both antennas, measures carrier
offset and symbol timing, derotates the 320 MS/s wideband streams, estimates
and smooths the four channels of the two-stream long training field, serves
them to the equalizer, and tracks pilot phase and sampling offset. It is one
flat ASAP7 block at 1.0625 GHz with six SRAM macros.

![placed layout](runs/figures/placed.png)

## Targets and results

The table gives each target of the specification with the measured result
and the run that gave it. Timing rests on the SRAMs' typical-only views and
is an estimate. The block is not signed off: the flow stops after
placement, and no whole `signoff run` has been made.

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_msps`) | at least 320 MS/s | 535 MS/s | bench `test=workload` |
| Rotator latency | at most 6 cycles | 6 | bench `test=workload` |
| Read latency | at most 5 cycles | 5 | bench `test=workload` |
| Smoothing after the last training bin | at most 4,500 cycles | 4,112 | bench `test=workload` |
| Bench, 12 runs | all pass | 12 of 12 | `signoff --only bench` |
| Coverage | 90% of lines and branches | passes | `signoff --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 16 of 20 | `signoff --only mutants` |
| Size | about 50,000 cells | 115,596 cells (TAPS 3) | `runs/first_synthesis.rst` |
| Outline | west edge 1.2 times north, 53% | 226.8 x 272.16 um, ratio 1.2; 50.94% placed | run P6 |
| Setup at SS, placed, `func` | WNS no worse than -47 ps | WNS -81.4 ps, TNS -7,918 ps (missed) | run P6, `runs/runs.rst` |
| Clock trees, routing, GDS, IR drop, Vt mix, leakage | sign-off | not reached | |

## Test command

```
make test
```

It runs the model self-tests (`pytest`), `signoff run
signoff/whipbird_sync.toml --only lock,design,bench,mutants,coverage`, the
flow through detailed placement, `signoff run --early` on the placed
database, and the floorplan check `scripts/check_floorplan.tcl`. `.ci/run`
installs the Python packages of `requirements.txt` and calls it. A run on
8 threads took 28 minutes on a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/whipbird_sync.toml` signs the
block off. It also needs OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, ImageMagick (`make picture`)
and Python 3 with numpy and pytest.

`whipbird_sync` is the only level and is flat, so there is no separate
flat-timing script.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM and clock-gate simulation models |
| `model/` | bit-exact Python reference model |
| `tests/` | vector generator, generated bench cases, model self-tests |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | pin order, floorplan check, bench runner, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, floorplan, flow, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

Every open sign-off item stands in `signoff/pending`. The main ones are:

- Placed setup timing misses the -47 ps mark (WNS -81.4 ps) on the
  smoothing multiply, the packet-end fan-out and a few counters
  (`runs/placement.rst`).
- The block is twice the planned size; `TAPS` is at its smallest accepted
  value (`runs/first_synthesis.rst`).
- Scan chains are not stitched, and no clock tree, routing, GDS, IR-drop
  run, Vt recovery or whole sign-off run exists yet.
- Two mutants in the detection arithmetic survive because the bench's
  vectors do not carry the detection sample, and two clock-gate mutants
  survive that no port can show.
