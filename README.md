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
and the run that gave it. Figures that rest on the SRAMs' typical-only views
are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_msps`) | at least 320 MS/s | 538 MS/s | bench `test=workload` |
| Rotator latency | at most 6 cycles | 6 | bench `test=workload` |
| Read latency | at most 5 cycles | 5 | bench `test=workload` |
| Smoothing after the last training bin | at most 4,500 cycles | 4,109 | bench `test=workload` |
| Size (first synthesis, TAPS 5) | about 50,000 cells | 109,622 | `runs/first_synthesis.rst` |
| Setup at SS, placed, `func` | WNS no worse than -47 ps | see runs/ | `runs/runs.csv` |
| Everything else of sign-off | SIGNOFF PASS | not run yet | |

## Test command

```
make test
```

It runs `signoff run signoff/whipbird_sync.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan check. `.ci/run` calls it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/whipbird_sync.toml` signs the
block off. It also needs OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator and Python 3 with pytest.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `model/` | bit-exact Python reference model |
| `tests/` | vector generator, generated bench cases, model self-tests |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | pin order, floorplan check, bench runner, table generator |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

The block is not signed off. The open items are listed in
`signoff/pending` and in the closing section of `runs/runs.rst`.
