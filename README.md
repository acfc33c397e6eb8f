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
in run 010.*

**Release 1.2** is commit 1b8b70d (*State the power recovery's gain on each
layout in the design review*), which cuts the power for the workload and at
sensor rate with the function unchanged. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit gave SIGNOFF
PASS under the release bars, and every project check passed (run 010, *Run
010: release 1.2*, in `runs/`). The locked testbench passes unchanged. Power
by class, from the sign-off's power check on release 1.1 (run 009) and release
1.2 (run 010), typical corner:

| class | workload 1.1 | workload 1.2 | paced 1.1 | paced 1.2 |
|---|---|---|---|---|
| flops | 22.55 mW | 14.88 mW | 20.57 mW | 11.05 mW |
| line-window SRAMs | 15.24 | 13.75 | 10.85 | 9.81 |
| clock buffers and inverters | 8.16 | 4.54 | 8.07 | 3.71 |
| logic | 5.80 | 5.38 | 4.33 | 3.97 |
| level SRAM | 2.42 | 2.15 | 1.71 | 1.53 |
| clock gates | 0.29 | 0.29 | 0.29 | 0.34 |
| total | 54.46 | 41.00 (-24.7%) | 45.82 | 30.41 (-33.6%) |

- Each pipeline stage clocks only when the pixel it loads is valid, so
  bubbles, line gaps, blank lines and a stalled sink stop the stage clocks.
  The noise table's read registers, the level pipe and ghost pipe and the
  stream slices follow their data, and rows 0 and 1 of a frame no longer
  read the line and level SRAMs. The gating audit holds every gate and SRAM
  to its loads on every bench run.
- Each register-bank register clocks only on a write to it, behind a gate on
  `clk_axil` that scan holds open (0.58 to 0.14 mW).
- The clock tree is derived in the plan from its loads: leaves of
  `sg13g2_inv_2` aimed at 150 ps, 1,075 tree cells against 1,130, 4.54 mW
  against 8.16 mW.
- A power recovery stage sizes cells down after global routing. It gained
  0.24 mW on release 1.1's layout and nothing measurable on 1.2's, since the
  flops' clock pins and the SRAMs draw most of the power.
- The text views of the release (LEF, Liberty per corner, both SDCs, pin
  order) are committed in `views/` with a manifest of every view's size and
  SHA-256. The netlist, GDS and SPEF are in the manifest only.
- Functional setup at slow fell from +1.147 to +1.091 ns. Hold at fast is
  +0.055 ns in the functional mode (from +0.090) and +0.054 ns in shift
  (from +0.023), so the worst hold rose from 23 to 54 ps.

Later commits change only the README, the run records, the plan's notes and
the routed picture. What stays thin is listed under Status. Release 1.1 is
commit 9fed959 (run 008) and release 1.0 commit 6f6bac4 (run 007).

## Targets and results

Figures come from run 010 (release 1.2) unless another run is named.
"sign-off" means the installed sign-off command measured the figure; the other rows come from the
project's own checks and name their make target. What the checks leave out is
listed under Status.

| target | specification | measured | by |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 3% uncertainty | 120 MHz (8.333 ns) | setup slack +1.091 ns (func, slow), +2.606 (typ), +2.984 (fast); shift mode +17.016 at slow | sign-off, every mode and corner |
| register bus clock | 60 MHz, core clock divided by two | timed with the core clock in the same figures; crossing check passes | sign-off |
| hold, 50 ps uncertainty | no violation | +0.055 ns (func, fast), +0.054 ns (shift, fast, the worst) | sign-off |
| throughput | at least 240 Mpixel/s | 240.01 Mpixel/s (workload run) | sign-off, bench |
| update latency | at most 16 cycles | 15 (workload run), 16 (paced run, sensor rate) | sign-off, bench |
| register file read | one cycle, registered address to registered entry, every flop gated | every one of 720 table flops behind one of 34 clock gates, one gate per entry and one per half of the read ports; address to entry +2.047 ns at slow, hold +0.106 ns at fast | `make table-gating`, `make table-read-timing` |
| cells | about 32,000 (8 to 16 knots), under the 64,000 ceiling | 32,019 cells after synthesis at 8 knots; 31,265 without buffers and ties | sign-off (`synth_cells`); synthesis stage's `cells.rpt` (`flow/cell_count.py`) |
| outline | frozen: 2,219.52 x 1,387.26 um, 52% starting utilization | die area 3,079,051 um2 (goal 3,079,000 to 3,079,100 met), 53.7% routed | sign-off goal; floorplan stage |
| pins | streams south in the hub's order; bus, clocks, resets, scan west | 180 south in order, 134 west | `scripts/check_floorplan.py`, hand-off pin order |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5 | sign-off, floorplan check |
| scan | full scan, eight chains, shift at 25 MHz | 8 chains of 614 or 615 flops, shift simulation passes | `make scan-shift-sim` |
| static IR drop | within 3% per rail | 0.12% (1.42 mV) fed along the straps; 0.15% with the supply at TopMetal2 crossings every 400 um | sign-off; `make ir-crossings` |
| current density | the kit's DC limits | worst 13.1% of the limit (Metal1) | `make current-density` |
| decap | near clock roots, SRAM edges and lanes | 299 pF, 9,213 cells, 108,363 um2, placed before detailed routing | flow, detailed-route stage |
| power, workload | at most 50.0 mW, 8% below release 1.1 | 41.00 mW (54.46 in release 1.1, run 009); leakage 0.017 mW | sign-off goal |
| power, sensor rate | 20% below release 1.1 (45.82 mW), at most 36.66 mW | 30.41 mW (-33.6%) | `make power-split` on the sign-off's power check of the paced run |
| clock gating | no stage clock without a valid pixel, no needless SRAM enable, register bank gated | zero needless pulses and enables on every held bench run, outside three stated residues; 292 of 300 bank and shadow flops behind gates, 8 free by design; every enable timed, worst +2.053 ns setup (slow) and +0.233 ns hold (fast) | `make gating-audit`, `make register-gating`, `make gate-enable-slack` |
| DRC, LVS, antennas | clean | clean (kit SRAMs as black boxes) | sign-off |
| coverage and mutants | the sign-off's bars | 100% lines and branches outside the excluded clamps; 29 of 30 and 20 of 20 mutants caught, on the locked testbench | sign-off |
| hand-off views | every view, read back | GDS, LEF, Liberty and SPEF for slow, typical and fast, netlist, SDC of both modes and the pin order; each corner's model within 4 ps optimistic and 9 ps pessimistic of flat timing in every port group; no arcs on the reset pins; scan shift as a table of port budgets; the text views committed in `views/` with a manifest of every view's size and SHA-256 | `make handoff`, `make model-port-slack`, `make shift-port-budgets`, `make release-views`, the sign-off's `rebuilt` |
| LEF abstract | usable by the SoC's router and grid | 314 of 314 pins routed in a top that holds the abstract alone, none through an obstruction, 0 router violations, 205 of 205 TopVia2 crossings at a 400 um pitch | `make integration-trial` |
| clock pins | `clk_axil` within 100 ps of `clk_core` | crossings tolerate 235 ps late and 177 ps early (fast), 382/296 ps (typical), 677/496 ps (slow) | `make clock-window` |
| scan enable | timed against the 25 MHz shift clock | 5,025 scan enable pins (4,919 flops and 106 gates), setup +23.396 ns (slow), hold +0.813 ns (fast), at most 4.458 ns from the pin | `make scan-enable-timing` |

## Status

The RTL was frozen at the first sign-off and changed after freeze for the
review findings R6 and R7 and, for power alone, P2 and P3 (*Parrotlet-HDR
design review*). Run 006 closed the block again in the frozen outline, run
007 released it as 1.0, run 008 as 1.1 and run 010 as 1.2. These points stay
thin or unchecked:

- Hold has 54 ps of slack at the fast corner in both modes, on the input
  path from `state_in_tdata[7]` into the state slice's skid entry.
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
  source. It is not an open: the SRAM joins those `VDD!` bars through its own
  Metal3 (*Parrotlet-HDR design plan*, Line-macro supply pins). The drop
  along that metal is estimated at 2 mV at most, and no analysis includes it.
- The gating audit runs the bench in the project's simulator, not in the
  sign-off's. The bench's frames are 8 rows high, so rows 0 and 1 and the
  blanking weigh more than in a 1080-row frame. Three residues are accepted
  with their reasons: the control gates of frame control, line window and
  level memory open on every advancing edge, and each noise-table write loads
  its entry twice. The stream slices' skid gates open only in the stall runs.
- Power comes from the sign-off's typical corner without glitches. The
  paced run lasts 32.6 us, reset included, so its figure carries the start of
  the run. The power recovery stage gains nothing measurable on release
  1.2's layout, within the 0.1 mW spread between layouts.
- The clock skew at the flops is 0.103 ns at the fast corner, 3 ps over the
  plan's aim of 0.10 ns.
- `views/` holds the text views but not the netlist, since the project
  commits no netlists. The manifest gives the netlist's size and SHA-256.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `parrotlet_hdr.sv` is the top |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `tb/` | self-checking top-level testbench and its runs (`tb/README.rst`) |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py`, and the bad inputs of the project's own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout scripts, one per stage, their settings, and the hand-off views |
| `scripts/` | the project's own checks and analyses (floorplan and scan targets, scan shift simulation, reset check, register file and register-bank gating, gating audit, gate enables, power split, clock tree, supply at the crossings, current density, clock-pin window, scan-enable timing, pictures, report tables) |
| `views/` | the text views of the current release, generated by `make release-views`, with their manifest |
| `eco/` | ECO 1 as patches to a copy of the frozen sources, and the make include that builds the copy |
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
lock,design,bench,coverage,mutants`); the patched model's tests and the lock,
design and bench checks of ECO 1 on its patched copy (`make eco-model-test`,
`make eco-bench`, with `signoff/parrotlet_hdr_eco.toml`); and the flow
through placement with equivalence of the synthesized and placed netlists,
the constraint checks, the floorplan check and its two bad inputs, and the
early sign-off.

`make signoff` builds the design from the RTL to GDS, runs the whole
sign-off and then the project's own checks, each with its bad input; it took
30 minutes on 4 threads in run 010. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` in a run of its own, and `SIGNOFF_FLAGS=--release` judges
the release bars.
Other targets: `make model` regenerates the cases, `make place` runs the flow
to detailed placement, `make handoff` writes and checks the views for the SoC,
`make integration-trial` routes a top that holds the block's abstract alone,
`make picture-routed` draws the routed layout, `make picture-units` draws
the routed cells by unit, `make power-split` measures the power of the
workload and paced runs by class and unit, `make gating-audit` counts the
clock pulses and SRAM enables that load nothing a later output uses, `make
clock-tree-report` gives the trees per corner, and `make release-views`
copies the text views of a checked build into `views/`.
