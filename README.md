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

![Routed layout](doc/images/routed.png)

*Routed design of the release run (line-window macros as rotated strips along
the north edge, level memory at the north-east corner, streams on the south
edge, register bus and scan on the west edge), drawn by `make picture-routed`
from run 007.*

**Release 1.1** is commit 9fed959 (*Name the new checks in the comment
over make signoff*). `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit gave SIGNOFF PASS under the release bars, and every
project check passed, the integration trial included (run 008, *Run 008:
release 1.1*, in `runs/`). Later commits change only the README, the
documents and the run records, and add the power split of run 009. Since 1.0:

- The LEF abstract leaves each signal pin a corridor and each supply strap
  uncovered, and an integration trial routes all 314 pins of a top that
  holds the abstract alone and drops the SoC's crossings onto every strap.
- Every corner's timing model is held to flat timing in setup and hold. The
  reset pins are left out of the models, whose arcs there were up to 1.58 ns
  optimistic, and the integration notes give their delays. Scan shift is a
  table of port budgets, each the worse of the read-back and the sign-off.
- The integration notes give the clock-pin skew that the crossings tolerate,
  the scan-enable tree's timing, the reset pins' delays and how the SoC fills
  metal over the block. The plan describes the placement as built, with a
  picture of the units, and derives the power grid.
- No RTL or layout changed: the final DEF is that of release 1.0, and the
  sign-off's figures are unchanged.

What stays thin is listed under Status. Release 1.0 is commit 6f6bac4
(run 007).

## Targets and results

Figures come from run 008, which repeats run 007's layout and sign-off
figures, unless another run is named. "sign-off" means the
installed sign-off command measured the figure; the other rows come from the
project's own checks and name their make target. What the checks leave out is
listed under Status.

| target | specification | measured | by |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 3% uncertainty | 120 MHz (8.333 ns) | setup slack +1.147 ns (func, slow), +2.796 (typ), +3.113 (fast); shift mode +17.042 at slow | sign-off, every mode and corner |
| register bus clock | 60 MHz, core clock divided by two | timed with the core clock in the same figures; crossing check passes | sign-off |
| hold, 50 ps uncertainty | no violation | +0.090 ns (func, fast), +0.023 ns (shift, fast, the worst) | sign-off |
| throughput | at least 240 Mpixel/s | 240.01 Mpixel/s (workload run) | sign-off, bench |
| update latency | at most 16 cycles | 15 (workload run), 16 (paced run, sensor rate) | sign-off, bench |
| register file read | one cycle, registered address to registered entry, every flop gated | every one of 720 table flops behind one of 33 clock gates, one gate per entry; address to entry +2.886 ns at slow, hold +0.159 ns at fast | `make table-gating`, `make table-read-timing` |
| cells | about 32,000 (8 to 16 knots) | 32,837 cells after synthesis at 8 knots; 31,741 without buffers and ties | sign-off (`synth_cells`); synthesis stage's `cells.rpt` (`flow/cell_count.py`) |
| outline | frozen: 2,219.52 x 1,387.26 um, 52% starting utilization | die area 3,079,051 um2 (goal 3,079,000 to 3,079,100 met), 52.02% at the floorplan, 53.9% routed | sign-off goal; floorplan stage |
| pins | streams south in the hub's order; bus, clocks, resets, scan west | 180 south in order, 134 west | `scripts/check_floorplan.py`, hand-off pin order |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5 | sign-off, floorplan check |
| scan | full scan, eight chains, shift at 25 MHz | 8 chains of 614 or 615 flops, shift simulation passes | `make scan-shift-sim` |
| static IR drop | within 3% per rail | 0.14% (1.72 mV) fed along the straps; 0.20% with the supply at TopMetal2 crossings every 400 um | sign-off; `make ir-crossings` |
| current density | the kit's DC limits | worst 15% of the limit (Metal1) | `make current-density` |
| decap | near clock roots, SRAM edges and lanes | 300 pF, 9,126 cells, 108,488 um2, placed before detailed routing | flow, detailed-route stage |
| power | reported | 54.46 mW at the workload, 45.82 mW at sensor rate (paced run); split by class and unit in run 009 | sign-off; `make power-paced`, `make power-split` |
| DRC, LVS, antennas | clean | clean (kit SRAMs as black boxes) | sign-off |
| coverage and mutants | the sign-off's bars | 100% lines and branches outside the excluded clamps; 29 of 30 and 20 of 20 mutants caught | sign-off |
| hand-off views | every view, read back | GDS, LEF, Liberty and SPEF for slow, typical and fast, netlist, SDC of both modes and the pin order; each corner's model within 5 ps of the sign-off's worst port slack in every group, setup and hold, and at most 4.3 ps optimistic against flat timing at any port; no arcs on the reset pins; scan shift as a table of port budgets | `make handoff`, `make model-port-slack`, `make shift-port-budgets` |
| LEF abstract | usable by the SoC's router and grid | 314 of 314 pins routed in a top that holds the abstract alone, none through an obstruction, 0 router violations, 205 of 205 TopVia2 crossings at a 400 um pitch | `make integration-trial` |
| clock pins | `clk_axil` within 100 ps of `clk_core` | crossings tolerate 214 ps late and 267 ps early (fast), 345/443 ps (typical), 529/785 ps (slow) | `make clock-window` |
| scan enable | timed against the 25 MHz shift clock | 4,999 scan enable pins, setup +20.596 ns (slow), hold +0.320 ns (fast), at most 7.638 ns from the pin | `make scan-enable-timing` |

## Status

The RTL was frozen at the first sign-off and changed after freeze only for
the review findings R6 and R7 (*Parrotlet-HDR design review*). Run 006 closed
the block again in the frozen outline, run 007 released it as 1.0, and run
008 is the release run of 1.1, whose findings I1 to I6 changed no RTL and no
layout. These points stay thin or unchecked:

- Hold in scan shift has 23 ps of slack at the fast corner, on the removal
  check of `rst_axil_n`, which test mode drives straight from the pin. Hold
  in the functional mode has 90 ps.
- The supply analysis at the SoC's crossings assumes crossings 2.2 um
  square, models none of the SoC's TopMetal2 and TopVia2, and checks the
  kit's average DC current limits only, with no temperature or RMS limit.
- The sign-off's DRC treats the SRAMs as black boxes and does not check
  density. A manual run of the kit's full deck showed `metal1_pin_Offgrid`
  markers inside the kit's own SRAM layouts.
- The equivalence proof rests on 20,000 random cycles for 570 of 16,735
  compare points (the divider's registers).
- The timing models are up to 12.4 ps pessimistic (hold at
  `pix_in_tdata[18]`, slow) and 4.3 ps optimistic against flat timing
  through the ports. The hand-off check bounds optimism at 10 ps and
  pessimism at 25 ps; its first, symmetric 10 ps bound failed on two
  register-bus inputs in run 006.
- One mutant survives the draw (`u_out_slice.in_ready` stuck at 1). The
  state-out slice's ready output is unconnected at the top, and it differs
  from `~full` only in the first cycle after reset, when the stage before it
  is always empty, so no input can reach it. This was not proved.
- The hand-off SPEF corners scale the nominal extraction's capacitance and
  no resistance. The timing models cover the functional mode only, and scan
  shift is a table of port budgets, whose input groups the sign-off covers
  only where an input starts some endpoint's worst path. The models leave
  the reset pins out, and the integration notes give their delays, which
  rest on the open timer's clear arcs, a path the sign-off does not time
  (*Parrotlet-HDR integration notes*, Resets and Hand-off views).
- The integration trial routes the abstract alone, with one offset of the
  SoC's straps and the top's pins placed by the router's pin placer. The
  router enters a macro's pin through the macro's own obstruction without a
  violation, so the trial holds the wires against the obstructions itself.
  A crossing 2.2 um square holds one TopVia2 cut, which adds about 1 mV that
  no analysis includes.
- The sign-off's shift mode holds `scan_en` high, so only the project's own
  check times the scan-enable tree. The timing repair rebuilt that constant
  net with small buffers 19 levels deep (7.6 ns at slow). Freeing `scan_en`
  in the sign-off's shift mode kept the stitched tree but changed the layout
  and cost 0.36 ns of functional setup, so it was not taken (run 008).
- The placer splits each lane into a western front half and an eastern back
  half, against the first plan. Fences that hold each lane under its SRAM
  pair cost 2.6 ns at placement, so the flow sets no guides (*Parrotlet-HDR
  design plan*, Placement as built).
- The bench infers the edge that starts a frame from the third beat's
  acceptance, and it checks a mid-frame table write with the sink always
  ready and ghost detection off (`tb/README.rst`, Limits).
- The layout tool warns that metal on three line-macro supply pins joins no
  source. The SRAMs join those pins inside their own layout, and the sign-off
  grid, IR and LVS checks pass, but the pins were not inspected further.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `parrotlet_hdr.sv` is the top |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `tb/` | self-checking top-level testbench and its runs (`tb/README.rst`) |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py`, and the bad inputs of the project's own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout scripts, one per stage, their settings, and the hand-off views |
| `scripts/` | the project's own checks and analyses (floorplan and scan targets, scan shift simulation, reset check, register file, supply at the crossings, current density, clock-pin window, scan-enable timing, unit picture, report tables) |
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

It runs the model's unit tests; the sign-off command's lock, design, bench,
coverage and mutant checks (`make signoff-bench`, `--only
lock,design,bench,coverage,mutants`); and the flow through placement with
equivalence of the synthesized and placed netlists, the constraint checks,
the floorplan check and its two bad inputs, and the early sign-off.

`make signoff` builds the design from the RTL to GDS, runs the whole
sign-off and then the project's own checks, each with its bad input; it took
33 minutes on 4 threads in run 008. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` judges the release bars.
Other targets: `make model` regenerates the cases, `make place` runs the flow
to detailed placement, `make handoff` writes and checks the views for the SoC,
`make integration-trial` routes a top that holds the block's abstract alone,
`make picture-routed` draws the routed layout, and `make picture-units` draws
the routed cells by unit.
