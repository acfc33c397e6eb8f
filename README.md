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

*Placed design (line-window macros as rotated strips along the north edge,
level memory at the north-east corner, streams on the south edge), drawn by
`make picture` from run 002.*

## Targets and results

The block is **signed off**: `make signoff` from a clean checkout gave
SIGNOFF PASS and every project check passed (run 005, *Run 005: unloaded
clock buffers removed, whole sign-off again*, in `runs/`). Figures come from
that run unless another run is named. What the checks leave out is listed under
Status.

| target | specification | measured |
|---|---|---|
| core clock, slow corner, 5% OCV, 3% uncertainty | 120 MHz (8.333 ns) | setup slack +1.359 ns, both modes, all corners |
| register bus clock | 60 MHz, core clock divided by two | timed with the core clock, no violation |
| hold, fast corner, 50 ps uncertainty | no violation | hold slack +0.025 ns |
| throughput | at least 240 Mpixel/s | 240.01 Mpixel/s (bench, workload run) |
| update latency | at most 16 cycles | 15 (workload), 16 (sensor-rate pacing), worst over the runs 16 |
| register file read | one cycle, registered address to registered entry, every flop gated | as built |
| cells | about 32,000 (8 to 16 knots) | 31,709 logic cells at 8 knots |
| outline | 1.6:1 at 52% starting utilization | die 2,219.52 x 1,387.26 um (1.600:1), 52.0% at placement, 53.8% routed |
| pins | streams south in the hub's order; bus, clocks, resets, scan west | floorplan check passes |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, checks pass |
| scan | full scan, eight chains, shift at 25 MHz | 8 chains of 614 or 615 flops, shift simulation passes |
| static IR drop | within 3% per rail | 0.16% (1.9 mV) at 54.3 mW, fed along the TopMetal1 straps |
| DRC, LVS, antennas | clean | clean (kit SRAMs as black boxes) |

## Status

The RTL is frozen (*Parrotlet-HDR design plan*, Status). The first whole
sign-off (run 003) passed every check but the record of figures, which was
then written into `runs/signoff.csv`. Runs 004 and 005 repeated the whole
flow and sign-off from a clean checkout and passed. These points are thin or left out
by the checks:

- Fast-corner hold has 25 ps of slack at sign-off. The flow extracts with
  nominal RC and sees more, while the sign-off uses min RC at the fast corner.
- The static drop is measured with the supply along the whole TopMetal1
  straps, not at the SoC's TopMetal2 crossings.
- The equivalence proof rests on random simulation for 569 of 16,729 compare
  points (the divider's registers).
- One mutant survives the default draw (the state-out slice's ready output,
  which the top leaves unconnected, so no test can see it). A draw with
  another seed leaves two more that no legal input reaches: a write-response
  term that differs only between the two reset synchronizer outputs, within a
  reset pulse shorter than the specification allows, and the level-memory
  access of flushed rows, which writes a byte that nothing reads again.
- The table-switch test of the bench expects the table read at the stage the
  plan gives. A retimed pipeline needs its constant changed.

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
