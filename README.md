# Parrotlet-HDR

Parrotlet-HDR is the recursive temporal HDR fusion engine of a 130 nm camera
SoC. It merges each exposure of a 2-megapixel sensor, which alternates long
and short exposures at 60 a second, into a running radiance estimate per
pixel that lives in frame memory. Two lanes take one Bayer pair per cycle.
Each pixel is tested against its prior, and the test results of its
same-colour neighbours two rows above and below decide between a ghost
restart and a Kalman blend. The block is one flat level on IHP SG13G2 with
six line-window SRAMs, a level-memory SRAM, a noise table in flops,
AXI4-Stream ports and AXI4-Lite registers.

The same frozen RTL is built in three variants (*Parrotlet-HDR integration
notes*, Variants): the 120 MHz grade, a 140 MHz grade in the same outline and
pins, and a compact derivative of the 120 MHz grade in an outline 19.6%
smaller. Each carries ECO 1, made in metal on its spare cells.

<img src="doc/images/routed.png" alt="Routed layout of the 120 MHz grade" width="480">

*Routed base of the 120 MHz grade, drawn by `make picture-routed` in run 012.
The line-window macros stand as rotated strips along the north edge, the level
memory at the north-east corner, the streams leave on the south edge and the
register bus and scan on the west edge.*

## Targets and results

All three variants were laid out again in run 022 on the RTL with the reset
and STATUS mends (review rows M1 and M2), and ECO 1 was made again on each.
The rows for setup, hold, power, cells, coverage and mutants, spare reach and
ECO 1 give run 022's figures, after ECO 1 with the base in parentheses where
it differs. The other rows give the figures of the layouts before the mend
(release 1.4 for the grades, run 020 for the compact derivative). Their
checks ran again in run 022 and passed, and their figures there were not
copied into this table. Setup, hold, throughput, latency, power, IR drop
along the straps, DRC, LVS, coverage and mutants are measured by the sign-off
command, the rest by the project's own checks (`make grade-signoff`).

| target | specification | 120 MHz grade | 140 MHz grade | compact derivative |
|---|---|---|---|---|
| core clock, setup at slow (5% OCV, 3% uncertainty) | 8.333 ns, or 7.142 ns at 140 MHz, keeping +0.417 ns for later changes | +0.730 ns | +0.504 ns (+0.516) | +0.922 ns, goal at least +0.417 |
| hold at fast, 50 ps uncertainty, functional | no violation | +0.054 ns | +0.048 ns | +0.078 ns |
| throughput | 240 Mpixel/s, or 280 at 140 MHz | 240.01 Mpixel/s | 280.03 Mpixel/s | 240.01 Mpixel/s |
| update latency | at most 16 cycles | 15 (workload), 16 (paced) | 15 (workload), 16 at most at sensor rate | 15 (workload), 16 (paced) |
| register file read | one cycle, every flop behind a clock gate | +2.280 ns at slow, hold +0.118 ns, 720 flops behind 34 gates | +2.218 ns (+2.222), hold +0.644 ns (+0.643), every flop gated | +2.282 ns at slow, hold +0.109 ns, 720 flops behind 34 gates (base) |
| cells | about 32,000, ceiling 64,000 | 32,530 at synthesis, 32,373 from ECO 1's patched RTL | 32,514 | 32,530, the 120 MHz grade's netlist |
| outline | 1.6:1 at 52% starting utilization, or 1,989.60 x 1,243.62 um for the compact derivative | 2,219.52 x 1,387.26 um, 54.6% routed | the same outline, 55.5% routed | 1,989.60 x 1,243.62 um at 64.6% starting utilization (65% +- 1), placed at density 0.80, 68.3% routed |
| pins | streams south in the hub's order, bus, clocks, resets and scan west | 180 south in order, 134 west | the 120 MHz grade's pins and order | the same edges and order at other places, straps at the same pitch and offset (`make variant-pins`) |
| scan | eight chains, shift at 25 MHz | 8 chains of 614 or 615 flops, shift simulation passes | 8 chains, shift simulation passes | 8 chains, shift simulation passes |
| static IR drop, current density | within 3% per rail, the kit's DC limits | 0.10% along the straps, 0.13% at 400 um crossings, 11.1% of the limit | 0.14%, 0.17%, 12.3% of the limit | 0.14% along the straps, 0.20% at 400 um crossings, 18.3% of the limit (base) |
| clock gating | no stage clock without a valid pixel, no needless SRAM enable | none on any bench run outside three stated residues | the same | the same (gating audit on the base) |
| power, workload | at most 50.0 mW, or 0.180 nJ a pixel at 140 MHz, or 40.8 mW for the compact derivative | 41.09 mW (41.08), 0.171 nJ | 48.15 mW (48.14), 0.172 nJ | 40.84 mW (40.81), open against the locked 40.8 (`signoff/pending`) |
| power, paced run | at most 36.66 mW, or 42.8 mW at 140 MHz, or 30.23 mW for the compact derivative | figure of release 1.4: 30.23 mW | figure of release 1.4: 35.41 mW | 30.235 mW (run 022), over the 30.23 mW target |
| DRC, LVS, antennas, signal layers Metal1 to Metal5 | clean | clean | clean | clean |
| coverage and mutants | the sign-off's bars | 100% lines and branches outside the excluded clamps, 30 of 30 and 20 of 20 mutants, none surviving | met | met |
| timing models | each corner near flat timing through the ports | within 4 ps optimistic and 9 ps pessimistic | within 13 ps | within 8 ps optimistic and 12 ps pessimistic on the base (run 020) |
| clock pins | `clk_axil` within 100 ps of `clk_core` | tolerates 206 ps late, 239 ps early | 196 ps late, 206 ps early | tolerates 303 ps late, 253 ps early |
| spare cells | a free spare of each type within 135 um of every logic cell | one cell at 176.5 um on the base (missed), see Open | within 135 um | within 135 um |
| ECO 1 | metal only, on spares alone | 22 spares, 56 nets changed, no clock net | 22 spares, 58 nets changed, no clock net | 22 spares, 54 nets changed, no clock net |

## Closed and open

Closed:

- Every output but the input streams' `tready` changes only on its own
  clock's edges, also when a reset falls between edges, and a STATUS
  write-one-to-clear acts on one core edge (review rows M1 and M2). The bench
  checks both and fails on the RTL before the mend.
- Both grades and both ECOs are signed off on the new layouts.
  `parrotlet_hdr`, `parrotlet_hdr-eco`, `parrotlet_hdr-140` and
  `parrotlet_hdr-140-eco` gave SIGNOFF PASS with `--record` in the main
  working copy (run 022). This was not a run from a clean checkout.
- ECO 1 (the inclusive ghost test) is made again in metal on spares alone
  on every variant, since the locked bench cases keep the release-1.2 ghost
  test in the base RTL. No ECO changed a clock net.
- The hand-off views of all three variants are committed with their
  manifests, and their pins and pin order agree (`make grade-pins`,
  `make variant-pins`).
- The equivalence chain is proved: every synthesized netlist against its
  RTL with all compare points decided, and the final netlist against it.

Open:

- No release is made on the mended RTL. The release run
  (`make signoff SIGNOFF_FLAGS=--release`, about 3 hours) was not run.
- The 120 MHz grade misses the spare reach on its base for one cell: the
  level memory's write-enable driver, which repair moved to the SRAM's pin
  edge, lies 176.5 um from a free spare against 135 um (run 022).
- The compact derivative draws 40.81 mW (40.84 after ECO 1) against its
  locked 40.8 mW, which is the 120 MHz grade's figure of release 1.3; on the
  mended RTL the 120 MHz grade itself draws 41.08 mW. The goal stays open in
  `signoff/pending`, and the paced run (30.235 mW) misses the project's
  30.23 mW. The compact ECO's hold trial still finds no clock net moved
  without the hold. The derivative is not released.
- In run 022 the gating audit failed on all three variants on the state-out
  slice's gate, which now also pulses in reset, and the power split's bad
  inputs named a register suffix that synthesis no longer gives. Both were
  corrected after that run. The corrected audit passed on the 120 MHz grade;
  it was not run again on the other two.

Every other thin or unchecked point is listed in
[*Parrotlet-HDR integration notes*, Limitations](doc/integration.rst#limitations).

## Releases

- No release is made on the mended RTL (run 022). Release 1.4's layouts
  hold the reset fault of review row M1 and the W1C fault of row M2.
- **Release 1.5** (the compact derivative) is not made.
- **Release 1.4** is commit 62c7002 (*Start another grade's make without both
  flow paths that the calling make exports, ...*). It adds the 140 MHz grade
  of the frozen RTL in the same outline, pins and pin order, with ECO 1 made
  on it in metal. `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout of that commit gave SIGNOFF PASS for all four configurations, each
  with LOCK PASS, and every project check in 55 minutes (run 014). The
  120 MHz grade is release 1.3's layout, rebuilt byte for byte, and both
  grades' release manifests repeat line for line.
- Release 1.3 is commit dfa86ba (run 012), release 1.2 commit 1b8b70d
  (run 010), release 1.1 commit 9fed959 (run 008) and release 1.0 commit
  6f6bac4 (run 007).

## Building and testing

The project needs the installed `signoff` command, which is the sign-off.
Only its SIGNOFF PASS counts as signed off. `signoff/` configures it for each
variant's base, its ECO and their paced runs, on the variant's locked limits
and a common file. The synthesis, layout, simulation and equivalence tools,
their versions and the steps that each runs are described in
[tools/README.rst](tools/README.rst).

Every target builds the 120 MHz grade in `build/` unless a variant is given.
`GRADE=140` builds the 140 MHz grade in `build/g140/`, and `GRADE=compact`
the compact derivative in `build/compact/`.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs three builds side by side, each in its own make. The 120 MHz grade's
runs the model's unit tests, the sign-off's lock, design, bench, coverage
and mutant checks, the patched model and bench of ECO 1, the assertion bench
of the shadow exceptions, the proof that a mutant of earlier draws is unobservable
and the pin comparisons (`make variant-pins` holds
the compact derivative's views to the 120 MHz grade's pins), each with its
bad inputs, and then the flow through placement with equivalence, the
constraint and floorplan checks, the early sign-off and the spares' reach.
The 140 MHz grade's repeats the bench checks and that flow, and the compact
derivative's runs that flow. It took 15.9 and 18.4 minutes on fresh clones
of commits 5a845e6 and 94dffda with an empty home folder, where one build
after another took 27.

`make signoff` builds each variant from the RTL to GDS side by side, runs
the whole sign-off and every project check with its bad input, makes ECO 1
on the base and signs it off with its own checks, and then holds the
variants' views and areas to each other. With 4 threads a variant it took
3 hours 41 minutes for the three variants (run 019), and 55 minutes for the
two grades alone (run 014). Each line of project checks runs with `make -k`,
so a failing check does not keep the later ones from running.
`SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` judges the release bars.

| target | what it does |
|---|---|
| `make GRADE=N grade-signoff` | the sign-off and project checks of one variant, log in `build/signoff-grade-N.log` |
| `make model` | regenerates the bench cases from the model |
| `make place` | runs the flow to detailed placement |
| `make handoff` | writes and checks the views for the SoC |
| `make mutant-proof` | proves that the state-out slice's ready register stuck at 1, a survivor of the draw before the reset mend, cannot change an output under the reset rule |
| `make integration-trial` | routes a top that holds the block's abstract alone |
| `make power-split`, `make power-sensor-rate` | power of the workload and paced runs by class and unit, and the estimate at sensor rate |
| `make spare-cells`, `make spare-cells-left` | the spares' reach on the base and after ECO 1 |
| `make grade-pins`, `make grade-area` | the grades' LEF pins and pin order, and synthesized area, against each other |
| `make variant-pins` | the compact derivative's pins by edge and rank and its straps by pitch and offset, against the 120 MHz grade's |
| `make picture-congestion`, `make picture-paths` | the route's use of each gcell at global route, and the 100 worst setup paths |
| `make eco-copy`, `make eco-gds`, `make eco-nets` | builds ECO 1 on a copy and lists every net that it changed, judging clock nets where the ECO holds them (`make eco-hold-trial`) |
| `make eco-release-views` | copies the checked ECO build's text views into the variant's folder of `views/` |
| `make picture-routed`, `make picture-eco` | pictures of the routed layout and of ECO 1 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `parrotlet_hdr.sv` is the top |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `tb/` | self-checking top-level testbench and its runs (`tb/README.rst`) |
| `tests/` | stimulus and expected results written by `model/gen_cases.py` and the bad inputs of the project's own checks (`tests/cases/`), the benches of the scan shift, the reset check and the shadow exceptions, and the proof harness of the surviving mutant (`tests/formal/`) |
| `constraints/` | SDC of the mode `shift`, the template of the mode `func` from which `scripts/grade.py` writes each variant's SDC with its locked clocks, and the 140 MHz grade's shadow exceptions |
| `flow/` | layout scripts, one per stage, their settings, and the hand-off views |
| `scripts/` | the project's own checks and analyses (floorplan and scan targets, scan shift simulation, reset check, register file and register-bank gating, gating audit, gate enables, power split, clock tree, supply at the crossings, current density, clock-pin window, scan-enable timing, pictures, report tables) |
| `views/` | the text views of the current release with their manifest: the 120 MHz grade's here, the 140 MHz grade's in `views/g140/` and the compact derivative's in `views/compact/` |
| `eco/` | ECO 1: patches to a copy of the frozen sources, the make include that builds the copy, and the metal-only change on the base's routed database (`ghost_inclusive.tcl`) |
| `signoff/` | sign-off configurations of each variant and its ECO on a common file, and the specification's locked limits of each variant |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
