# Parrotlet-HDR

Parrotlet-HDR is the recursive temporal HDR fusion engine of a 130 nm camera
SoC. It merges each exposure of a 2-megapixel sensor, which alternates long
and short exposures at 60 a second, into a running radiance estimate per
pixel that lives in frame memory. Two lanes take one Bayer pair per cycle at
120 MHz. Each pixel is tested against its prior, and its same-colour
neighbours' test results two rows above and below decide between a ghost
restart and a Kalman blend. The block is one flat level on IHP SG13G2 with six
line-window SRAMs, a level-memory SRAM, a noise table in flops, AXI4-Stream
ports and AXI4-Lite registers.

![Placed layout](doc/images/placed.png)

*Placed design (macros as rotated strips along the north edge, streams on the
south edge), drawn by `make picture` from run 002.*

## Targets and results

The design is **not signed off**. Figures name the run that made them
(`runs/index.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 120 MHz (8.333 ns) | placed WNS +0.776 ns, ideal clocks | 002 |
| register bus clock | 60 MHz, core clock divided by two | timed with the core clock; no violation at placement | 002 |
| throughput | at least 240 Mpixel/s | 240.01 Mpixel/s (workload run) | bench |
| update latency | at most 16 cycles | 15 (workload), 16 (sensor-rate pacing) | bench |
| cells | about 32,000 (8 to 16 knots) | 31,590 logic cells at 8 knots | 002 |
| outline | 1.6:1 at 52% starting utilization | 2,220.00 x 1,387.26 um die, 1.600:1, 52.0% | 002 |
| pins | streams south; bus, clocks, resets, scan west | floorplan check passes | 002 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | floorplan check passes | 002 |
| macro pin access | legal on the rotated strips | 2,276 of 2,276 pins reached, 0 router violations | 001 |
| scan | full scan, eight chains | open | |
| hold, fast corner | no violation | open | |
| static IR drop | within 3% per rail | open | |
| DRC, LVS | clean | open | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `parrotlet_hdr.sv` is the top |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `tb/` | self-checking top-level testbench and its runs (`tb/README.rst`) |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py`, and the bad inputs of the project's own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools are described in `tools/README.rst`. Sign-off is the installed
`signoff` command, which the project needs and configures in
`signoff/parrotlet_hdr.toml`; only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model's unit tests, the testbench and its checks through the
sign-off command (`--only lock,design,bench`), and the flow through placement
with equivalence of the synthesized and placed netlists, the constraint
checks, the floorplan check and the early sign-off. Other targets: `make
model` regenerates the cases, `make place` runs the flow to detailed
placement, `make picture` draws the layout.
