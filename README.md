# Parrotlet-HDR

Parrotlet-HDR is the recursive temporal HDR fusion engine of a 130 nm camera
SoC. It merges each exposure of a 2-megapixel sensor, which alternates long
and short exposures at 60 a second, into a running radiance estimate per
pixel that lives in frame memory. Two lanes take one Bayer pair per cycle at
120 MHz, or at 140 MHz in the faster speed grade. Each pixel is tested against its prior, and its same-colour
neighbours' test results two rows above and below decide between a ghost
restart and a Kalman blend. The block is one flat level on IHP SG13G2 with six
line-window SRAMs, a level-memory SRAM, a noise table in flops, AXI4-Stream
ports and AXI4-Lite registers.

![Routed layout](doc/images/routed.png)

*Routed base of the release run (line-window macros as rotated strips along
the north edge, level memory at the north-east corner, streams on the south
edge, register bus and scan on the west edge), drawn by `make picture-routed`
in run 012.*

**Release 1.4** is commit 62c7002 (*Start another grade's make without both
flow paths that the calling make exports, ...*). It adds a 140 MHz speed
grade of the frozen RTL in the same outline, pins and pin order, and makes
ECO 1 on it in metal, so the SoC can take either grade in the same place
(*Parrotlet-HDR integration notes*, Speed grades). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit built both
grades and both ECOs and gave SIGNOFF PASS for all four configurations,
`parrotlet_hdr`, `parrotlet_hdr-eco`, `parrotlet_hdr-140` and
`parrotlet_hdr-140-eco`, each with LOCK PASS, and every project check, in
55 minutes (run 014). The 120 MHz grade is release 1.3's layout, rebuilt
byte for byte, and both grades' release manifests repeat line for line.

| figure | 120 MHz grade (release 1.3) | 140 MHz grade |
|---|---|---|
| core clock | 8.333 ns, 240.01 Mpixel/s | 7.142 ns, 280.03 Mpixel/s |
| setup, func, slow (kept above +0.417 ns) | +0.842 ns | +0.589 ns |
| hold, fast, func / shift | +0.054 / +0.058 ns | +0.070 / +0.072 ns |
| power, workload / paced run (typical) | 40.79 / 30.23 mW | 47.81 / 35.41 mW |
| energy per pixel, workload | 0.170 nJ | 0.171 nJ (at most 0.180) |
| cells after synthesis / utilization routed | 32,019 / 54.6% | 32,392 / 55.5% |
| spare cells | 2,926 in 133 clusters | 4,363 in 193 clusters |
| ECO 1: spares used / nets rerouted | 22 / 54 | 22 / 59 |

Figures are those of the designs after ECO 1 (run 014; run 013 recorded
the 140 MHz grade on the same layout), with the cell count of the base. The
ECO's nets are the sign-off's count; `make eco-nets` finds 61 and 59 (Status).

- At 140 MHz the paced run (613 idle cycles in every 1,000 pairs) sends
  173.6 Mpixel/s, faster than the sensor's 149 Mpixel/s. It still leaves at
  most one idle cycle between the pairs of a line, so its latency covers the
  sensor's, and its power lies above the power at sensor rate, which we
  estimate at 31.25 mW from its split by class (`make
  power-sensor-rate`). Its bar is 42.8 mW, the same energy per run as the
  120 MHz grade's 36.66 mW.
- The 140 MHz grade synthesizes at its own clocks for one cycle on every
  path, clocks its SRAMs 1.1 ns ahead of their capture flops, and gives the
  gain and threshold paths out of the quasi-static shadow registers two
  cycles, proved by an assertion bench (`make shadow-hold`). Its netlist
  has 0.8% more cell area than the 120 MHz grade's (`make grade-area`).
- Its spare stage keeps clusters off the tightest paths, covers every row
  that repair may later fill, and holds a reserve where ECO 1 draws, so
  that after ECO 1 every logic cell keeps a spare of each type within
  135 um (worst 114 um, `make spare-cells-left`).
- The grades' LEF pins and pin order agree (`make grade-pins`); `views/`
  holds the 120 MHz grade's views and `views/g140/` the 140 MHz grade's.

What stays thin: the 140 MHz grade keeps 0.171 ns above the kept margin,
set by the SRAM reads, and its hold is +0.070 ns at the state input's skid
entry; its flow varies by 0.1 to 0.2 ns of setup between runs that differ by
a few cells; the 120 MHz grade keeps release 1.3's spare plan, so after
ECO 1 its nearest free XNOR2 is still up to 269 um from logic near the
level memory. Release 1.3 is commit dfa86ba (run 012), release 1.2 commit
1b8b70d (run 010), release 1.1 commit 9fed959 (run 008) and release 1.0
commit 6f6bac4 (run 007). Later commits change only the README, the run
records and the pictures.

![Routed 140 MHz grade](doc/images/routed_140.png)

*Routed base of the 140 MHz grade, drawn by `make GRADE=140
picture-routed` in run 013; `doc/images/paths_140.png` draws its 100 worst
setup paths over the layout (`make GRADE=140 picture-paths`) and
`doc/images/placed_140.png` its placement.*

`doc/images/spares.png` draws the 120 MHz grade's 133 clusters over the
routed base and `doc/images/eco.png` the spares (red) and rerouted nets
(green) of ECO 1 on it (`make picture-spares`, `make picture-eco`, run 011).

## Targets and results

The first table is the 120 MHz grade's. Its figures come from run 012
(release 1.3) for the design after ECO 1, with the base of 1.3 where it
differs, unless another run is named; run 014 rebuilt the same layout.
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

### 140 MHz grade

Figures come from run 014 (release 1.4) for the design after ECO 1, with
its base where it differs; run 013 recorded them on the same layout.

| target | specification | measured | by |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 3% uncertainty | 140 MHz (7.142 ns), +0.417 ns kept for later changes | setup slack +0.589 ns (func, slow), +1.983 (typ), +2.434 (fast) | sign-off, every mode and corner |
| hold, 50 ps uncertainty | no violation, worst path named | +0.070 ns (func, fast: `state_in_tdata[63]` into the state slice's skid entry), +0.072 ns (shift, fast) | sign-off |
| throughput / update latency | at least 280 Mpixel/s / at most 16 cycles | 280.03 Mpixel/s / 15 (workload), 16 at most at sensor rate | sign-off, bench at `+period_ns=7.142` |
| energy per pixel | at most 0.180 nJ at the workload | 0.171 nJ (47.81 mW) | sign-off goal |
| power, paced run | at most 42.8 mW, the 120 MHz grade's energy per run | 35.41 mW; 31.25 mW estimated at sensor rate | `make power-split`, `make power-sensor-rate` |
| synthesized cell area | at most 5% above the 120 MHz grade's, scan flops included | 577,420 um2, +0.80%; 32,392 cells | `make grade-area`, sign-off `synth_cells` |
| placed timing | within 5% of the period before the tree | -0.300 ns at slow, SRAM reads before their clock lead | `make GRADE=140 timing` |
| outline, pins | the 120 MHz grade's | same die area; 316 pins, 374 shapes and 314 pin order lines equal | sign-off goal, `make grade-pins` |
| static IR drop, current density | within 3%; the kit's DC limits | 0.14% (1.66 mV, VSS) along the straps, 0.17% at 400 um crossings; worst 12.3% of the limit | sign-off, `make ir-crossings`, `make current-density` |
| scan | eight chains, shift simulation | 8 chains, shift simulation passes | `make scan-shift-sim` |
| register file read | one cycle, every table flop gated | address to entry +2.222 ns at slow, hold +0.643 ns at fast; every table flop gated | `make table-read-timing`, `make table-gating` |
| shadow exceptions | proof of each multicycle path | gain to front and back R2, thresholds to front R4 held on nine frames; both bad inputs fail | `make shadow-hold` (CI) |
| spare cells after ECO 1 | a free spare of each type within 135 um of every logic cell | worst 114 um on the base and after ECO 1 | `make spare-cells`, `make spare-cells-left` |
| ECO 1 | metal-only, no cell added, removed, moved or resized | 22 spares, 59 nets rerouted; paths through spares setup at least +2.838 ns (slow), hold at least +0.418 ns (fast) | the ECO's sign-off (`frozen`), `make eco-paths` |
| clock pins | `clk_axil` within 100 ps of `clk_core` | crossings tolerate 196 ps late and 206 ps early (fast, base) | `make clock-window` |
| other checks | as the 120 MHz grade | gating audit, register gating, gate enables, scan-enable timing, model port slack, shift budgets and the integration trial pass with their bad inputs | `make GRADE=140 grade-signoff` |

## Status

The RTL was frozen at the first sign-off and changed after freeze for the
review findings R6 and R7 and, for power alone, P2 and P3 (*Parrotlet-HDR
design review*). Releases 1.3 and 1.4 leave it frozen, make ECO 1 as patches
and a metal-only change, and build it at two speed grades. Run 006 closed
the block again in the frozen outline, run 007 released it as 1.0, run 008
as 1.1, run 010 as 1.2, run 012 as 1.3 and run 014 as 1.4. These points stay
thin or unchecked:

- The 140 MHz grade keeps +0.588 ns of setup at slow, 0.171 ns above the
  margin kept for later changes, set by the SRAM reads (6.8 ns from clock to
  data at slow). Its flow moved setup by 0.1 to 0.2 ns between runs that
  differed by a few cells (run 013), so a later rebuild may land lower.
- Hold has 54 ps of slack in the 120 MHz grade (`state_in_tdata[12]`) and
  70 ps in the 140 MHz grade (`state_in_tdata[63]`), at the fast corner in
  the functional mode, on input paths into the state slice's skid entry.
- The 140 MHz grade's shadow exceptions are proved by simulation of nine
  frames with every event that could load a shadow with a pair in flight,
  not by a formal proof. They hold in the functional mode; an at-speed
  capture test would have to treat those paths as two-cycle too. Synthesis
  maps those paths for one cycle, since the exceptions moved its mapping of
  an unrelated squarer.
- In the 120 MHz grade functional setup at slow is +0.840 ns, 0.25 ns below
  release 1.2. On the 140 MHz grade the clusters cost 0.05 ns, by taking the
  room that repair needs beside the tightest paths, which is of the order of
  the spread between runs; that grade's stage now keeps them off those
  paths. The 120 MHz grade stays as released.
- In the 120 MHz grade, after ECO 1 the nearest free XNOR2 is up to 269 um
  and the nearest free XOR2 up to 210 um from logic near the level memory,
  beyond the plan's 135 um reach; `make spare-cells-left` reports it there
  and judges it only on the 140 MHz grade, whose spares cost 1.76% of the
  core against 1.2%.
- The power at sensor rate of the 140 MHz grade is an estimate: the paced
  run's per-pixel part scaled by 149/173.6 and its per-cycle part kept.
- ECO 1's rerouted nets: `make eco-nets` compares every net of the base's
  and the ECO's final DEF. On the 140 MHz grade it finds the sign-off's 59,
  the script's 58 and one neighbour whose Metal3 the router moved by one
  track. On release 1.3's ECO it finds 61, the script's 54 and seven
  neighbours whose wiring the router changed, a clock net among them, where
  the sign-off gives 54 and run 011 had read its 54 as the script's nets
  alone (run 013). That clock net's jog made 30 registers 4.0 to 4.6 ps later
  at the slow corner. A build with `ECO_HOLD_CLOCKS=1` holds every clock net
  while the script runs and keeps their wiring exactly, and
  `ECO_CLOCKS_JUDGED=1` makes `make eco-nets` fail on a changed clock net.
  Both are off for the released grades (run 015).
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
| `tests/` | stimulus and expected results written by `model/gen_cases.py` and the bad inputs of the project's own checks (`tests/cases/`), and the benches of the scan shift, the reset check and the shadow exceptions |
| `constraints/` | SDC of the mode `shift`, the template of the mode `func` from which `scripts/grade.py` writes each grade's SDC with its locked clocks, and the 140 MHz grade's shadow exceptions |
| `flow/` | layout scripts, one per stage, their settings, and the hand-off views |
| `scripts/` | the project's own checks and analyses (floorplan and scan targets, scan shift simulation, reset check, register file and register-bank gating, gating audit, gate enables, power split, clock tree, supply at the crossings, current density, clock-pin window, scan-enable timing, pictures, report tables) |
| `views/` | the text views of the current release, generated by `make eco-release-views`, with their manifest: the 120 MHz grade's here and the 140 MHz grade's in `views/g140/` |
| `eco/` | ECO 1: patches to a copy of the frozen sources, the make include that builds the copy, and the metal-only change on the base's routed database (`ghost_inclusive.tcl`) |
| `signoff/` | sign-off configurations of each grade and its ECO on a common file, and the specification's locked limits of each grade |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools are described in `tools/README.rst`. Sign-off is the installed
`signoff` command, which the project needs and configures for each grade
and its ECO: `signoff/parrotlet_hdr.toml` and `signoff/parrotlet_hdr_eco.toml`
for the 120 MHz grade, `signoff/parrotlet_hdr_140.toml` and
`signoff/parrotlet_hdr_140_eco.toml` for the 140 MHz grade, each on its
grade's file with the locked limits and on `signoff/parrotlet_hdr_common.toml`,
which holds no limits. Only its SIGNOFF PASS counts as signed off.

Every target builds the 120 MHz grade in `build/` unless `GRADE=140` is
given, which builds the 140 MHz grade in `build/g140/` (`flow/grades.mk`).

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model's unit tests; the sign-off command's lock, design, bench,
coverage and mutant checks (`make signoff-bench`, `--only
lock,design,bench,coverage,mutants`); the patched model's tests and the lock,
design and bench checks of ECO 1 on its patched copy (`make eco-model-test`,
`make eco-bench`, with `signoff/parrotlet_hdr_eco.toml`); the assertion bench
of the shadow exceptions with its two bad inputs (`make shadow-hold
shadow-hold-bad`); the pin comparison's bad inputs (`make grade-pins-bad`);
and the flow through placement with equivalence of the synthesized and
placed netlists, the constraint checks, the floorplan check and its two bad
inputs, the early sign-off, and the spares' reach on the placed design with
its bad input. The bench checks and the flow through placement then run
again for the 140 MHz grade.

`make signoff` builds both grades from the RTL to GDS side by side, and for
each runs the whole sign-off, the project's own checks, each with its bad
input, and then makes ECO 1 on the base and signs it off with its own checks
(`make GRADE=N grade-signoff` for one grade, whose log goes to
`build/signoff-grade-N.log`). It then holds the two grades' committed views
pin-compatible and the 140 MHz grade's synthesized area to the 120 MHz
grade's. It took 55 minutes in run 014, with 4 threads a grade.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` in a run of its own, and
`SIGNOFF_FLAGS=--release` judges the release bars.
Other targets: `make model` regenerates the cases, `make place` runs the flow
to detailed placement, `make handoff` writes and checks the views for the SoC,
`make integration-trial` routes a top that holds the block's abstract alone,
`make picture-routed` draws the routed layout, `make picture-units` draws
the routed cells by unit, `make power-split` measures the power of the
workload and paced runs by class and unit, `make power-sensor-rate`
estimates the power at sensor rate from the paced run, `make gating-audit`
counts the clock pulses and SRAM enables that load nothing a later output
uses, `make clock-tree-report` gives the trees per corner, `make
spare-cells` checks the spares' reach, `make picture-paths` draws the 100
worst setup paths over the routed layout, `make grade-pins` holds the
140 MHz grade's LEF and pin order to those of the 120 MHz grade,
`make grade-budget` times a 120 MHz layout at the 140 MHz clocks by class
of path, `make eco-copy`, `make eco-synth`, `make eco-gds` and `make
eco-paths` build and time ECO 1, and `make eco-release-views` copies the
text views of the checked ECO build into the grade's folder of `views/`.
