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

*Routed base of the release run (line-window macros as rotated strips along
the north edge, level memory at the north-east corner, streams on the south
edge, register bus and scan on the west edge), drawn by `make picture-routed`
in run 012.*

**Release 1.3** is commit dfa86ba (*Give the plan the spare-cell cost of the
base of release 1.3 and the mapping of ECO 1 onto spares, ...*). It adds
spare cells to the base layers and makes the first change after release,
ECO 1, as a metal-only change on them: a pixel is a ghost when its level sum is at
least `GHOST_THRESHOLD`, which now resets to 9, so a block whose threshold is
never written behaves as before (*Parrotlet-HDR integration notes*,
Releases). `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
that commit rebuilt the base and the ECO and gave SIGNOFF PASS for both
configurations, `parrotlet_hdr` and `parrotlet_hdr-eco`, with every project
check, in 79 minutes (run 012). The frozen RTL and the locked testbench are
unchanged. ECO 1's RTL, model, bench and document changes are patches in
`eco/` that make applies to a copy.

| figure | release 1.2 | base of 1.3 | 1.3 after ECO 1 |
|---|---|---|---|
| setup, func, slow (kept above +0.417 ns) | +1.091 ns | +0.840 ns | +0.842 ns |
| hold, fast, func / shift | +0.055 / +0.054 ns | +0.054 / +0.058 ns | +0.054 / +0.058 ns |
| power, workload / sensor rate | 41.005 / 30.41 mW | 40.779 / 30.22 mW | 40.793 / 30.23 mW |
| spare cells | none | 2,926 in 133 clusters, every logic cell within 120 um of each type | 22 in use, 2,904 left |
| nets rerouted by the ECO | | | 54, and no cell added, removed, moved or resized |

- The plan derives the spares' reach (135 um) from the 0.417 ns of setup
  that every path keeps for a later change, their mix from the netlist's
  own, and their clustering and cost (*Parrotlet-HDR design plan*, Spare
  cells). `make spare-cells` holds every logic cell within that reach.
- ECO 1 rewires 22 spares on the base's final database
  (`eco/ghost_inclusive.tcl`) and reroutes only the 54 nets whose pins
  changed. Its own sign-off configuration holds every cell, port, pin and
  the outline, and the top metals, to the base, and proves the netlist equal
  to the synthesized patched RTL. The worst path through a spare keeps
  +4.330 ns of setup (slow) and +0.443 ns of hold (fast).
- `views/` holds the views of the design after ECO 1, whose manifest also
  lists the base's GDS and netlist. The SPEF now repeat byte for byte.

What stays thin: functional setup fell by 0.25 ns with the spares in place;
after ECO 1 the nearest free XNOR2 lies up to 269 um from logic near the
level memory, beyond the 135 um reach; spare flops are outside the scan
chains until a change stitches them; the cells in the SRAM channels reach a
spare only through the channel's mouth. Release 1.2 is commit 1b8b70d (run
010), release 1.1 commit 9fed959 (run 008) and release 1.0 commit 6f6bac4
(run 007). Later commits change only the README, the run records and the
routed picture.

`doc/images/spares.png` draws the 133 clusters over the routed base and
`doc/images/eco.png` the spares and nets of ECO 1 (`make picture-spares`,
`make picture-eco`, run 011).

## Targets and results

Figures come from run 012 (release 1.3) for the design after ECO 1, with the
base of 1.3 where it differs, unless another run is named.
"sign-off" means the installed sign-off command measured the figure; the other rows come from the
project's own checks and name their make target. What the checks leave out is
listed under Status.

| target | specification | measured | by |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 3% uncertainty | 120 MHz (8.333 ns) | setup slack +0.842 ns (func, slow; base +0.840), +2.733 (typ), +3.093 (fast); shift mode +16.595 at slow | sign-off, every mode and corner |
| register bus clock | 60 MHz, core clock divided by two | timed with the core clock in the same figures; crossing check passes | sign-off |
| hold, 50 ps uncertainty | no violation | +0.054 ns (func, fast, the worst), +0.058 ns (shift, fast), base the same | sign-off |
| throughput | at least 240 Mpixel/s | 240.01 Mpixel/s (workload run) | sign-off, bench |
| update latency | at most 16 cycles | 15 (workload run), 16 (paced run, sensor rate) | sign-off, bench |
| register file read | one cycle, registered address to registered entry, every flop gated | every one of 720 table flops behind one of 34 clock gates, one gate per entry and one per half of the read ports; address to entry +2.280 ns at slow, hold +0.118 ns at fast | `make table-gating`, `make table-read-timing` |
| cells | about 32,000 (8 to 16 knots), under the 64,000 ceiling | 32,099 cells after synthesis of the patched RTL at 8 knots (base 32,019), and 2,926 spare cells in the layout | sign-off (`synth_cells`); synthesis stage's `cells.rpt` (`flow/cell_count.py`); spare stage |
| outline | frozen: 2,219.52 x 1,387.26 um, 52% starting utilization | die area 3,079,051 um2 (goal 3,079,000 to 3,079,100 met), 54.6% routed with the spares (53.7% in release 1.2) | sign-off goal; floorplan stage |
| pins | streams south in the hub's order; bus, clocks, resets, scan west | 180 south in order, 134 west | `scripts/check_floorplan.py`, hand-off pin order |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5 | sign-off, floorplan check |
| scan | full scan, eight chains, shift at 25 MHz | 8 chains of 614 or 615 flops, shift simulation passes | `make scan-shift-sim` |
| static IR drop | within 3% per rail | 0.10% (1.17 mV) fed along the straps; 0.13% with the supply at TopMetal2 crossings every 400 um | sign-off; `make ir-crossings` |
| current density | the kit's DC limits | worst 11.1% of the limit (Metal1) | `make current-density` |
| decap | near clock roots, SRAM edges and lanes | 295.5 pF, 9,060 cells, placed before detailed routing | flow, detailed-route stage |
| power, workload | at most 50.0 mW, 8% below release 1.1 | 40.79 mW (base 40.78, release 1.2 41.00, release 1.1 54.46 in run 009); spares 0.000 mW | sign-off goal; `make power-split` |
| power, sensor rate | 20% below release 1.1 (45.82 mW), at most 36.66 mW | 30.23 mW (base 30.22) | `make power-split` on the sign-off's power check of the paced run |
| clock gating | no stage clock without a valid pixel, no needless SRAM enable, register bank gated | zero needless pulses and enables on every held bench run, outside three stated residues; 292 of 300 bank and shadow flops behind gates, 8 free by design; every enable timed, worst +1.962 ns setup (slow) and +0.229 ns hold (fast) | `make gating-audit`, `make register-gating`, `make gate-enable-slack` |
| DRC, LVS, antennas | clean | clean (kit SRAMs as black boxes) | sign-off |
| coverage and mutants | the sign-off's bars | 100% lines and branches outside the excluded clamps; 29 of 30 and 20 of 20 mutants caught, on the locked testbench | sign-off |
| hand-off views | every view, read back | GDS, LEF, Liberty and SPEF for slow, typical and fast, netlist, SDC of both modes and the pin order; each corner's model within 4 ps optimistic and 9 ps pessimistic of flat timing in every port group; no arcs on the reset pins; scan shift as a table of port budgets; the text views committed in `views/` with a manifest of every view's size and SHA-256 | `make handoff`, `make model-port-slack`, `make shift-port-budgets`, `make release-views`, the sign-off's `rebuilt` |
| LEF abstract | usable by the SoC's router and grid | 314 of 314 pins routed in a top that holds the abstract alone, none through an obstruction, 0 router violations, 205 of 205 TopVia2 crossings at a 400 um pitch | `make integration-trial` |
| clock pins | `clk_axil` within 100 ps of `clk_core` | crossings tolerate 206 ps late and 239 ps early (fast, base of 1.3) | `make clock-window` |
| scan enable | timed against the 25 MHz shift clock | 5,025 scan enable pins (4,919 flops and 106 gates; the spare flops hold theirs low), setup +22.407 ns (slow), hold +0.198 ns (fast), at most 5.736 ns from the pin (base of 1.3) | `make scan-enable-timing` |
| spare cells | every logic cell within reach of a spare of each type, for a metal-only change | 2,926 cells in 133 clusters of 22, 8.2% of the logic; worst distance 120 um against the plan's 135 um | `make spare-cells` on the base |
| ECO 1 | metal-only, on spares alone, own sign-off with a frozen base | 22 spares, 54 nets rerouted, no cell added, removed, moved or resized; paths through the spares +4.330 ns setup (slow), +0.443 ns hold (fast) | the ECO's sign-off (`frozen`, `equiv`), `make eco-paths` |

## Status

The RTL was frozen at the first sign-off and changed after freeze for the
review findings R6 and R7 and, for power alone, P2 and P3 (*Parrotlet-HDR
design review*). Release 1.3 leaves it frozen and makes ECO 1 as patches and
a metal-only change. Run 006 closed the block again in the frozen outline,
run 007 released it as 1.0, run 008 as 1.1, run 010 as 1.2 and run 012 as
1.3. These points stay thin or unchecked:

- Hold has 54 ps of slack at the fast corner in the functional mode, on the
  input path from `state_in_tdata[12]` into the state slice's skid entry.
- Functional setup at slow is +0.840 ns on the base of 1.3, 0.25 ns below
  release 1.2, with the spare clusters among the lane logic as the likely
  cause (not isolated). It stays 0.423 ns above the margin kept for later
  changes.
- After ECO 1 the nearest free XNOR2 is up to 269 um and the nearest free
  XOR2 up to 210 um from logic near the level memory, beyond the plan's
  135 um reach; `make spare-cells-left` reports it and does not judge it.
- Spare flops sit outside the scan chains with their clock tied low. A
  change that uses one must clock, reset and stitch it in metal, or the
  design is no longer full scan. ECO 1 uses none.
- The SRAM capture and output registers in the pin channels (about 2,600
  cells) reach a spare only through the channel's mouth, which no spare may
  enter.
- The sign-off's `[frozen]` table holds the layers that it lists, so the
  ECO's configuration lists the top metals and their vias, which the change
  must not touch, rather than Metal1 to Metal5, which it may. The command
  counts a spare with no connection at all, such as the cluster's tie-high,
  as added once a change first connects it, so ECO 1 builds its constant
  from gates.
- The patched bench's expected results for thresholds 28 and 31 rest on the
  model alone; the bench's own check covers the ghost decisions only.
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
- `views/` holds the text views but not the netlists, since the project
  commits no netlists. The manifest gives their sizes and SHA-256.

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
| `eco/` | ECO 1: patches to a copy of the frozen sources, the make include that builds the copy, and the metal-only change on the base's routed database (`ghost_inclusive.tcl`) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools are described in `tools/README.rst`. Sign-off is the installed
`signoff` command, which the project needs and configures in
`signoff/parrotlet_hdr.toml` for the base and `signoff/parrotlet_hdr_eco.toml`
for ECO 1, both on `signoff/parrotlet_hdr_common.toml`; only its SIGNOFF PASS
counts as signed off.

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
the constraint checks, the floorplan check and its two bad inputs, the
early sign-off, and the spares' reach on the placed design with its bad
input.

`make signoff` builds the design from the RTL to GDS, runs the whole
sign-off and then the project's own checks, each with its bad input, and
then makes ECO 1 on the base and signs it off with its own checks (`make
eco-signoff`); it took 79 minutes on 4 threads in run 012. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` in a run of its own, and `SIGNOFF_FLAGS=--release` judges
the release bars.
Other targets: `make model` regenerates the cases, `make place` runs the flow
to detailed placement, `make handoff` writes and checks the views for the SoC,
`make integration-trial` routes a top that holds the block's abstract alone,
`make picture-routed` draws the routed layout, `make picture-units` draws
the routed cells by unit, `make power-split` measures the power of the
workload and paced runs by class and unit, `make gating-audit` counts the
clock pulses and SRAM enables that load nothing a later output uses, `make
clock-tree-report` gives the trees per corner, `make spare-cells` checks the
spares' reach, `make picture-paths` draws the 100 worst setup paths over the
routed layout, `make grade-pins` holds the 140 MHz grade's LEF and pin order
to those of the 120 MHz grade in `views/`, `make eco-copy`, `make eco-synth`, `make eco-gds` and `make
eco-paths` build and time ECO 1, and `make eco-release-views` copies the
text views of the checked ECO build into `views/`.
