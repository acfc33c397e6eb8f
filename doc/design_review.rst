Parrotlet-HDR design review
===========================

The plan was read against the requirements. Each finding below was shown
with a concrete failing case. The plan and this specification already carry
the fixes. A second reading of the plan gave the findings R1 to R5, and a
reading of the signed-off design (RTL, documents and bench) gave R6 to R9,
which changed the RTL after freeze. A reading of the release 1.0 hand-off
views, constraints and records gave I1 to I6, which changed no RTL and no
layout. A reading of release 1.1's power gave P1 to P7, which changed the RTL
for power alone (release 1.2). Each RTL change there names its power gain.
Release 1.2 could take no change after release in metal alone, and E1 to E6
put spare cells into the base layers and made the first change, ECO 1, on
them (release 1.3). The frozen RTL did not change. A reading of release 1.3 gave F1 to F4, and
a review of the plan for the 140 MHz grade G1 to G5 (release 1.4). A
reading of release 1.4's documents gave J1 to J6, and a review of the plan
for the compact derivative K1 to K5. The derivative's own work is entered as
A1 to A6 (release 1.5). A reading of the reset and status logic gave M1 and
M2, which changed the RTL and every layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Stages moved only when a new pair arrived, so at 1080p60 the last pairs
       of a row waited through the horizontal blanking for the next row, about
       830 cycles against a bound of 16.
     - high
     - Every stage has a valid bit and the pipeline advances unless the output
       slice is full. The back half of the last pair of a line rides in the
       slot after the end of line.
     - bench runs ``workload`` and ``paced``, figure ``update_latency_cycles``
   * - D2
     - The end-of-frame flush holds the inputs off for about ``W`` cycles, so
       small frames sent back to back lose a fifth of the throughput.
     - high
     - The flush runs in the vertical blanking, which the sensor gives many
       times over. The throughput figure counts cycles in which the source
       offers a pair. Overlapping the flush with the next frame would need a
       second shadow set and was not taken.
     - bench runs ``workload`` (``mpixel_per_s``) and ``back_to_back``
   * - D3
     - Thirteen quotient bits at about 2.65 ns a bit do not fit in four or five
       stages at the slow corner, and the first budget had no spare cycle.
     - high
     - The first quotient bit (``P >= R``) is taken in the S stage and the
       divider gives two bits a stage over six stages. The budget is 15
       cycles.
     - placed timing at the slow corner, latency figure
   * - D4
     - ``P = 262143`` with ``R = 32`` rounds ``K`` to 4096, which wraps to 0
       in U0.12. ``P = R = 0`` divides by zero.
     - medium
     - ``K`` saturates at 4095 after rounding and ``S = 0`` gives ``K = 0``, in
       the model and the specification.
     - bench run ``extremes``, model unit tests
   * - D5
     - Without markers on the state input, a core reset in mid-frame joined
       every later pixel to another pixel's state.
     - high
     - The state input carries start-of-frame and end-of-line markers, both
       inputs are checked on every beat, and after a core reset or a marker
       error each input drops beats up to its own start of frame.
     - bench runs ``reset_core`` (inputs one beat apart) and ``markers``
   * - D6
     - A bus reset just before a start of frame could load a torn shadow or
       clip a table entry's gate enable, and the next frame would start on
       reset values.
     - medium
     - Staging registers and the table-write request reset on a bus clock
       edge, and the bus reset clears ENABLE.
     - bench run ``reset_axil``
   * - D7
     - At a width of 4 a level word is read again before its write lands, and
       a height of 1 flushes rows that do not exist.
     - medium
     - Width is a multiple of 4 from 64 to 2,048 and height at least 4, and
       an illegal write gets SLVERR.
     - bench runs ``registers`` and ``sizes``
   * - D8
     - The level memory's Metal4 supply bars run parallel to the TopMetal1
       straps, so no strap crosses them.
     - medium
     - Metal5 stripes across the level memory, joined to TopMetal1.
     - floorplan check, grid and drop checks of the first full pass
   * - D9
     - The locked cell limit is twice the 32,000-cell estimate.
     - not adopted
     - The limit is a ceiling against runaway growth. The count is reported
       against 32,000 from the first synthesis, and the knot count is set to
       come nearest it.
     - synthesis report in the run records
   * - R1
     - With a read-modify-write about nine cycles after the read, a one-cycle
       gap in the source makes a level-memory read and a write meet on the
       single port.
     - high
     - Each row owns one byte of a level word (row mod 4) and is written alone
       through the bit mask. The read and the write happen at the same stage
       of two different slots, so they never meet.
     - bench runs ``stalls`` and ``paced``
   * - R2
     - Frames sent back to back with different gains: the next frame's
       shadows load while the old frame's last flushed pairs still use the
       gain and black level.
     - high
     - The next start of frame is taken only when the pipeline is empty.
     - bench run ``back_to_back`` (gains 1.0 and 16.0 alternating)
   * - R3
     - A synchronous reset from a pin that asserts asynchronously reaches
       some staging flops one edge before others, and a start of frame in
       between can load gain 0 for a whole frame.
     - medium
     - Each reset has a second synchronizer whose output asserts and releases
       on clock edges. It resets every flop that crosses to the other domain
       and the flops that feed them. Only the input slices see the
       asynchronous form (M1).
     - bench runs ``reset_axil`` and ``reset_core``, crossing check
   * - R4
     - A source at sensor rate has one-cycle gaps inside lines, which adds a
       cycle of latency, and the figure was printed only for runs without
       such gaps.
     - medium
     - The bench prints the figure in a run paced at sensor rate, and the
       limit of 16 stays.
     - bench run ``paced``
   * - R5
     - The plan did not say what state out does with a frame that a marker
       error cuts short, nor whether an early start-of-frame beat is kept.
     - medium
     - Started back halves finish, stored rows are discarded, the next
       frame's first state word carries the start-of-frame marker, and an
       early start-of-frame beat is kept.
     - bench run ``markers``, model unit tests
   * - R6
     - The two reset rules disagreed (any time without a clock against three
       cycles of its own clock), and after ``rst_core_n`` fell the register
       bus still took transfers for about three core edges, because it read
       a flop with a synchronous reset. A NOISE_TABLE or STATUS write in that
       window reached logic in reset.
     - high
     - One rule in the interface and the integration notes: a reset may fall
       at any time and must stay low for three edges of its own clock. A
       synchronizer of ``rst_core_n`` on ``clk_axil`` closes ``awready``,
       ``wready`` and ``arready`` on the second bus edge after the fall (M1),
       so later requests are held off; a waiting response is still
       delivered.
     - bench run ``reset_core`` (writes in the first bus cycle after the fall,
       with clocks running and stopped, and after the rise); it fails on the
       RTL before the fix
   * - R7
     - A start beat that also carried ``tlast`` on one input made frame
       control drop both inputs' start beats, against the rule that a start
       beat is never dropped. ENABLE cleared on the edge that starts a frame
       had no stated outcome.
     - medium
     - A malformed start beat is dropped on its own input and sets only that
       input's flag; the other start beat waits. A CTRL write acts after the
       edge that starts a frame, like a staging write, so that frame runs.
     - bench runs ``markers`` (fails on the RTL before the fix) and
       ``registers`` (ENABLE cleared at the start edge), model unit tests
   * - R8
     - A noise-table write during a frame was specified at an internal edge,
       and the ``table_switch`` test held a pipeline-stage constant, so a
       correct retimed pipeline would have failed it.
     - medium
     - The interface states the outcome at the ports: old entry for beats out
       by the first core edge after the write is taken, new entry for beats
       whose pair two rows below is accepted from that edge on, either entry
       in between. The bench checks that rule.
     - bench run ``registers`` (table switch); a scratch copy of the RTL with
       one more state-out stage fails the old check and passes the new one
   * - R9
     - In the ``registers`` run, frames whose staging write landed before the
       frame start were judged on their markers only.
     - medium
     - The generator gives each frame's state words for every register
       setting that it may legally load, and the bench compares every frame
       exactly with the one that the port timing requires.
     - bench run ``registers``
   * - I1
     - The LEF abstract blocked Metal1 to TopMetal1 over the whole die, so
       its obstructions covered all 314 signal pins and the TopMetal1 supply
       straps. A router that obeys them reaches no pin, and no TopVia2 can be
       dropped onto a strap.
     - high
     - Each signal pin keeps a corridor on its own layer to the die edge and
       each strap is left uncovered, both with the layer's spacing. The rest
       of each layer stays blocked.
     - ``make integration-trial`` (a top with the abstract alone, a
       TopMetal2 grid at 400 um, every pin routed and held against the
       obstructions) and its bad input, a pin under an obstruction; the
       release 1.0 abstract fails it on every pin and crossing
   * - I2
     - Only the slow model's setup was compared with flat timing, although
       the SoC times hold with the fast model. The reset pins' arcs counted
       the clock tree, which the block's reset bound leaves out, and were up
       to 1.58 ns optimistic. Scan shift had no port timing for the SoC.
     - high
     - Every corner's model is held to flat timing through every port in
       setup and hold, with the same bounds. The reset pins are left out of
       the models and their delays given in the integration notes. Scan shift
       is a table of budgets, each figure the worse of the read-back and the
       sign-off.
     - ``make handoff`` and ``handoff-check-bad`` (a model optimistic in
       hold, a model with a reset arc), ``make model-port-slack``, ``make
       shift-port-budgets`` and its bad input
   * - I3
     - The integration notes required the two clock pins within 100 ps, but
       gave no figure for what the crossings tolerate, and the SoC cannot
       read it from the views.
     - medium
     - The notes give the tolerated skew each way at every corner and the
       paths that bound it.
     - ``make clock-window`` and its bad input
   * - I4
     - The plan placed each lane under its own SRAM pair, while the placer
       split each lane into a western front half and an eastern back half.
       The power grid was taken as given.
     - medium
     - Guides that fenced each lane under its pair cost 2.6 ns of setup at
       placement, so the flow keeps no guides and the plan describes the
       floorplan as built, with a picture of the placed units. The plan
       derives the straps and the core without Metal5 from the block's
       current, the drop budget and the current-density limits.
     - ``make picture-units``; guide trials at placement (run 008)
   * - I5
     - Both modes held ``scan_en`` constant, so its tree to every scan flop
       and clock gate was never timed.
     - medium
     - The project's own check frees ``scan_en`` in shift with the tester's
       budget and times every scan enable pin at each corner. Freeing it in
       the sign-off's shift mode was tried and changed the layout, so it was
       not taken.
     - ``make scan-enable-timing`` and its bad input
   * - I6
     - The README credited the cell count of a project script to the
       sign-off, the integration notes and a run record quoted figures that
       their own tables contradict, and nothing said how the SoC fills metal
       over the block.
     - low
     - Both cell counts with their sources, the figures corrected, and a
       section on metal fill in the integration notes.
     - reading of the README, notes and records
   * - P1
     - Release 1.1 drew 54.46 mW at the workload, with no split by class or
       unit and no figure at sensor rate, so no change could be aimed or
       judged.
     - medium
     - The sign-off's own power check also runs on the paced run, and a
       script splits each table by class and by unit, failing on an
       instance it cannot place. Release 1.1 gave 45.82 mW at sensor rate.
       The gating audit measured that every stage clock pulsed on 43.7% of
       the workload's cycles and 60.7% of the paced run's with no valid pixel
       there, and that 11.1% of every SRAM's enables read rows 0 and 1,
       which no output uses.
     - ``make power-split`` and its bad inputs, ``make gating-audit``
       (run 009)
   * - P2
     - Every stage clock gate opened on ``advance``, the not-full flag of the
       output slice, so a stage clocked in every cycle whether or not it held
       a pixel, and the SRAMs were read in rows that have no back half.
     - high
     - Each stage gate takes the valid bit of the pixel that the stage
       loads, the noise table's read registers are split into a front and a
       back gate, the level pipe, window and ghost pipe follow their
       valids, the stream slices load only a beat that moves, and the line
       and level SRAMs are not read in rows 0 and 1. No cycle was added.
       Gain, with P3 and release 1.1's tree settings: 11.95 mW at the
       workload (54.46 to 42.51 mW) and 14.22 mW at sensor rate (45.82 to
       31.60 mW), most of it in flops, tree and SRAMs (run 010, steps).
     - ``make gating-audit`` and its bad input (zero needless pulses and
       SRAM enables outside three stated residues),
       ``make gate-enable-slack``, bench and latency figures (run 010)
   * - P3
     - The register bank had no clock gate, so its 176 flops clocked on
       every bus edge.
     - medium
     - Each staging register, or group written together, has a gate on
       ``clk_axil`` that opens on its accepted write or in reset, and the
       read data on a read handshake. Eight handshake and request flops stay
       on the free clock. The shadows load only at a frame start. Gain:
       0.44 mW at the workload, the register bank falling from 0.58 to
       0.14 mW (run 010).
     - ``make register-gating`` and its bad input, ``make gating-audit``
   * - P4
     - The clock tree was built for 84 ps of slew at its leaves, so most
       leaves were ``sg13g2_inv_4`` and the level above them drove 8.7 pF
       for nothing the timing needed.
     - medium
     - The plan derives the tree from its loads and power. Leaves aim at
       150 ps, which ``sg13g2_inv_2`` meets with a full cluster of eight,
       the skew target comes from the shortest scan hop's hold, and the
       clock tree stage stops on a net over the fanout limit. Gain: 1.6 mW
       at the workload and 1.3 mW at sensor rate on the gated design, and
       the tree fell from 8.16 mW in release 1.1 to 4.54 mW (run 010).
     - ``make clock-tree-report`` and its bad input, ``make cts-fanout-bad``
   * - P5
     - Timing repair on global routes, which read 0.6 to 0.8 ns worse than
       sign-off, left hundreds of cells above their smallest drive.
     - low
     - A recovery stage after global routing sizes cells down where setup
       allows and keeps every driver of an SRAM input. It gained 0.24 mW
       on release 1.1's layout. On release 1.2 the layouts with and without
       it differ by 0.1 mW either way, within the spread between layouts,
       because the flops' clock pins and the SRAMs draw most of the power. Setup at slow stays at
       +1.091 ns, above the +0.417 ns kept for later ECOs.
     - ``recover-power`` stage; setup and hold in the sign-off (run 010)
   * - P6
     - The layout tool reported metal on three line-macro supply pins as
       joined to no source.
     - low
     - Not an open: the 64 short ``VDD!`` bars of those macros reach the
       four long ones through the macro's own Metal3, about 2 mV at most.
       The grid is unchanged.
     - ``make picture-macro-supply`` (*Parrotlet-HDR design plan*,
       Line-macro supply pins)
   * - P7
     - No release carried the views that the SoC takes, so a tag could not
       be checked against them.
     - medium
     - ``views/`` holds the LEF abstract, both SDCs, the pin order and the
       Liberty of each corner, with a manifest of every view's size and
       SHA-256, the GDS, netlist and SPEF included. The netlist is listed,
       not committed, as the project commits no netlists.
     - the sign-off's ``rebuilt`` check
   * - E1
     - Release 1.2 had no spare cells, so a change after release, such as an
       inclusive ghost test, needed new base layers.
     - high
     - The plan's section *Spare cells* derives the reach (135 um from the
       0.417 ns kept margin), the mix from the netlist's own, the clustering,
       the state of every spare pin and the cost.
     - ``make spare-cells`` and its bad input
   * - E2
     - Spares without a clock or placed late could break the sign-off or
       leave logic out of reach: tied clocks left open failed the
       ``structure`` and ``constrained`` checks, and a leaf buffer of the
       clock tree ended 164 um from a spare.
     - medium
     - A stage after global placement puts 133 clusters by logic and reach,
       outside the SRAM pin channels, with every input tied (clock
       included). The stage keeps 30 um of the reach for later cells.
     - sign-off of the base (run 011), ``make spare-cells``
   * - E3
     - The change had to be specified and tested in a copy, with the frozen
       bench and RTL untouched, and shown to be needed.
     - medium
     - Patches in ``eco/`` change the RTL, model, generator, bench and
       documents of a copy that ``make eco-copy`` builds. The patched bench
       fails on the frozen RTL (a fault of the ECO's configuration) and on
       the base netlist (run 011, 11 of 12 runs fail).
     - ``make eco-bench`` in CI, the ECO's ``faults`` check
   * - E4
     - A metal-only change must map onto spares alone and reroute only what
       it touches.
     - high
     - ``eco/ghost_inclusive.tcl`` rewires 22 spares found by place, nets
       found by register name, and strips and reroutes only the nets whose
       pins changed. The ECO's own configuration holds every base layer,
       port, pin and the outline, and the top metals, to the base.
     - the ECO's sign-off (``frozen``, ``equiv``), ``make eco-paths``
   * - E5
     - Reviewers could not see where the change went.
     - low
     - ``doc/images/eco.png`` draws the spares used and the nets rerouted
       over the base, ``doc/images/spares.png`` the clusters.
     - ``make picture-spares``, ``make picture-eco``
   * - E6
     - The SoC must get the views of the changed design and know which
       release behaves how; SPEF hashes changed with each build.
     - medium
     - ``views/`` holds the ECO's views, the manifest adds the base's GDS and
       netlist and the patched RTL's netlist, the SPEF carry a fixed date
       field, and the integration notes give each release's ghost rule.
     - the ECO's ``rebuilt`` check, release run 012
   * - F1
     - With the spare clusters in, functional setup at slow fell by 0.25 ns
       (+1.091 to +0.840 ns), and the cause was not isolated.
     - medium
     - On the 140 MHz grade the clusters stood at the centroids of each
       bin's logic, 2 to 5 um from cells of the tightest lane paths, and
       took room that timing repair needed beside them (setup after repair
       +0.424 ns without clusters, +0.372 ns with them). The grade's spare
       stage times the design at global placement and moves a cluster off
       any cell of a path below 0.5 ns (20 um at most). The 120 MHz grade
       stays as released.
     - 140 MHz spare stage (*Parrotlet-HDR design plan*, Spare cells, The
       140 MHz grade); run 013
   * - F2
     - After ECO 1 the nearest free XNOR2 was 269 um from logic near the
       level memory, beyond the 135 um reach, and the reach left after an
       ECO was only reported.
     - medium
     - On the 140 MHz grade the stage repeats ECO 1's picks on the cluster
       places and gives each cluster near a pick one more cell of that type,
       and it covers every row outside the macros, not only the logic of
       global placement, since repair adds cells later. ``make
       spare-cells-left`` judges the reach on the grade's ECO database. The
       120 MHz grade keeps its released layout, so its reach after ECO 1 is
       still only reported.
     - ``make spare-cells-left``, ``make spare-cells-left-bad`` (140 MHz)
   * - F3
     - The ECO picture drew the spares in use and the rerouted nets in one
       red.
     - low
     - Spares in use are red and rerouted nets green, the spares drawn over
       the wires; the picture of release 1.3 is redrawn so.
     - ``make picture-eco``
   * - F4
     - The release 1.3 job read ``[frozen] layers`` as the layers that may
       change.
     - low
     - None needed: the command holds the layers it lists, so the table that
       names the top metals and their vias is right. The 140 MHz ECO keeps
       the same table.
     - the ECO configurations' ``frozen`` check
   * - G1
     - The worst path at 7.142 ns starts at a quasi-static shadow register,
       so the single-cycle deficit was overstated.
     - medium
     - The gain paths into front and back R2 and the threshold paths into
       front R4 get two cycles on the 140 MHz grade (setup 2, hold 1). An
       assertion bench holds every register behind them off on the edge
       after each shadow load.
     - ``make shadow-hold``, ``make shadow-hold-bad`` (CI)
   * - G2
     - The paced run at 140 MHz runs faster than the sensor, so the 120 MHz
       grade's 36.66 mW bar would fail a grade well within its energy.
     - medium
     - The 140 MHz grade's paced bar is 42.8 mW, the same energy per run,
       and the power at sensor rate is estimated from the paced run's split.
     - ``make power-split``, ``make power-sensor-rate``
   * - G3
     - There was no area budget for a faster synthesis in the frozen
       outline.
     - medium
     - The 140 MHz netlist, scan flops included, may have at most 5% more
       cell area than the 120 MHz grade's, and the floorplan check stays at
       52% +- 1 point.
     - ``make grade-area``, ``make grade-area-bad``
   * - G4
     - A kept margin of 5% of the 140 MHz period (0.357 ns) would cut the
       spare reach from 135 um to about 103 um, because the spare's 0.15 ns
       and the detour's 1.0 ps/um a leg do not scale with the period. About
       twice the clusters would be placed for reach, with their area and
       setup cost.
     - medium
     - The 140 MHz grade keeps +0.417 ns at slow in absolute terms, so the
       135 um reach and the cluster spacing carry over (*Parrotlet-HDR
       design plan*, Speed grade 140 MHz, Kept margin). The built layout
       keeps +0.588 ns, and +0.589 ns after ECO 1. No locked goal holds
       the margin, and the sign-off's slack check passes at 0, so the
       figure is read from the sign-off's report.
     - setup at slow in the sign-off of both 140 MHz configurations (runs
       013 and 014), ``make spare-cells`` at 135 um
   * - G5
     - The 140 MHz grade ships after ECO 1, but the reach was judged on the
       base alone. ECO 1 draws XOR2 and XNOR2 spares at the window-sum logic,
       and each cluster holds one of each, so on release 1.3 the nearest free
       XNOR2 after the ECO was 269 um away.
     - medium
     - The grade's spare stage repeats ECO 1's picks on the cluster places
       and gives every cluster within 60 um of a pick one more spare of that
       type (89 cells in 12 clusters), and it covers every row outside the
       macros. The reach is judged on the grade's ECO database and fails
       beyond 135 um. After ECO 1 the worst is 114.1 um, the same as on the
       base (*Parrotlet-HDR design plan*, Spare cells, The 140 MHz grade).
       The 120 MHz grade keeps its released spares and only reports its
       reach (F2).
     - ``make spare-cells-left`` and ``make spare-cells-left-bad`` (the
       three clusters nearest the level memory's pin edge in use) in the
       140 MHz ECO's checks, ``make spare-cells-eco-placed``; runs 013 and
       014
   * - J1
     - The review table had no rows for G4 and G5, although release 1.4
       carried both fixes.
     - low
     - Rows G4 and G5 give each fix with its outcome and its checks.
     - reading of this table against the plan and runs 013 and 014
   * - J2
     - The plan's section on the 140 MHz constraints ended in a sentence
       fragment that had lost the heading and opening of the clock tree
       subsection, and it placed the shadow exceptions below, where they
       stand above.
     - low
     - The subsection *Clock tree at 7.142 ns* has its heading again and an
       opening on the 1.3 layout's trees as built (run 011), with no figure
       changed. The constraints now point to *Quasi-static paths* above.
     - reading of the plan (*Parrotlet-HDR design plan*, Speed grade
       140 MHz)
   * - J3
     - The README ran to about 330 lines with two layout pictures, two
       tables of targets and a status list of 25 points, against the short
       README that the requirements ask for.
     - low
     - The README gives what the design is, one picture, one table of
       targets with a column per variant, what is closed and what is open,
       the releases, building and testing, and the layout of the repository.
       The status list and the thin points moved to the integration notes,
       every one kept.
     - reading of the README against *Parrotlet-HDR integration notes*,
       Limitations
   * - J5
     - The legend of the 140 MHz ECO picture counted 58 rerouted nets where
       the sign-off counts 59, the script's 58 and one neighbour whose
       Metal3 the router moved.
     - low
     - The legend names the count that it draws, the nets whose pins the ECO
       script changed, and its entries wrap below the die's width. The
       release run draws the pictures again.
     - ``make picture-eco``, ``make GRADE=140 picture-eco``; ``make
       eco-nets`` gives the sign-off's count
   * - J4
     - The README said that the equivalence proof rests on 20,000 random
       cycles for 570 compare points, the divider's registers. That figure
       is the sign-off's direct comparison of the RTL with the final
       netlist, and its points are not the divider's.
     - medium
     - The project's run proves each synthesized netlist, ECO 1's
       included, equal to its RTL with all 2,304 compare points decided and
       none open, and two mutants of the divider (netlist and RTL) each
       made it fail. The sign-off's ``equiv`` proves the final netlist
       equal to the synthesized one. The 568 or 569 registers that the
       direct comparison leaves to random cycles capture multiplier
       products, the divider's three entry registers among them, and none
       lies in a divider stage. Every variant's sign-off now runs the proof
       for its base and its ECO (*Parrotlet-HDR integration notes*,
       Limitations).
     - ``make equiv`` in ``make grade-signoff`` and ``make eco-signoff``;
       run 016
   * - J6
     - ``make eco-nets`` found a clock net among the 61 nets that release
       1.3's ECO changed, and nobody had said which or what it did.
     - low
     - It is ``clknet_2_0_0__00434_``, a level-7 branch of ``clk_core``
       under frame control's clock gate. The router moved 21 um of its
       Metal5 trunk three tracks down. Its 30 registers below the jog arrive
       4.0 to 4.6 ps later at slow and 3.2 to 3.4 ps later at fast, and the
       skew of ``clk_core`` grew from 229.7 to 231.9 ps (slow) and 90.2 to
       90.3 ps (fast). The released grades keep their layouts, and the
       integration notes list it among the limitations.
     - ``make eco-nets`` and ``make clock-tree-report`` on base and ECO;
       run 015
   * - K1
     - A clock-net rule in ``make eco-nets`` that also held release 1.3's
       ECO would fail the release run, and the unchanged ECO script holds
       no net while it reroutes.
     - medium
     - The compact derivative's ECO holds every clock net as special
       wiring before the unchanged script runs and puts the base's wiring
       back afterwards. A trial on the 120 MHz grade showed the router
       leaving all 1,167 held clock nets alone, where the free ECO moved
       one. ``make eco-nets`` judges clock nets on the derivative alone and
       only reports them on the grades, whose ECOs rebuild byte for byte.
       The trial also showed that held trunks move clock arrivals through
       coupling to new wires (up to 26 ps later at slow), so the ECO's
       sign-off still judges clock timing.
     - ``make eco-hold-trial`` (run 015 and the compact ECO's sign-off),
       ``make eco-nets-bad`` (one ``clk_core`` segment one track up),
       ``make eco-hold-bad``
   * - K2
     - The derivative would inherit the 120 MHz grade's spare plan, which
       leaves XNOR2 269 um away after ECO 1.
     - medium
     - The derivative takes the 140 MHz grade's spare plan (keep-clear,
       covered rows, reserve for ECO 1) and judges the reach after ECO 1.
     - ``make VARIANT=compact spare-cells-left spare-cells-left-bad`` in
       the ECO's sign-off
   * - K3
     - The floorplan check read only top-level settings and fixed the level
       memory's corner, so it would fail the derivative or the grades.
     - medium
     - The floorplan stage writes its resolved targets, channel widths and
       every macro's place and pin edge into its report, and the check reads
       them from there. Each variant gets a moved macro as a bad input, and
       the derivative a smaller outline of its own.
     - ``make check-floorplan check-floorplan-bad check-outline-bad`` for
       every variant in CI
   * - K4
     - Nothing failed below the kept margin, so a base at +0.30 ns would
       have been signed off with a spare reach of about 75 um.
     - medium
     - The derivative's locked limits hold setup at slow to +0.417 ns as a
       goal, which the sign-off judges.
     - the goal ``setup_slack_ns`` in the compact configurations' sign-off
   * - K5
     - The grades' pin comparison also compares positions, outline size and
       the straps, so it cannot hold for another outline.
     - medium
     - ``make variant-pins`` compares signal pins by name, direction,
       layer, size, edge and rank along the edge, supply straps by layer,
       width, pitch and offset from the core's west edge, and the LEF's
       SIZE with the outline, and the pin order without positions.
     - ``make variant-pins-bad`` (a pin on another edge, two neighbours
       swapped, a strap off pitch, and four more)
   * - A1
     - The compact outline (1,989.60 x 1,243.62 um) cannot hold release
       1.4's north row, which needs about 2,075 um.
     - high
     - The plan's section *Compact derivative* budgets the outline before
       any script: channels sized from their cells and mouth tracks (150 um
       kept; 115 um would fill the Z mouth to 72%), the level memory turned
       into the north-east corner with a channel of its own because its
       read data feeds the window sums beside the Y pair, the lanes' band of
       424.7 um, pin pitches of 10.668 and 2.677 um, straps at the grades'
       pitch and offset, and the 140 MHz grade's spare plan.
     - floorplan report: 64.6% at the start (65% +- 1), run 016
   * - A2
     - One floorplan script and one floorplan check must serve three builds
       with different outlines and macro places.
     - medium
     - The variant's settings select its outline, north row, level memory
       orientation, mouth blockages, routing reserve and spare plan. The
       floorplan stage writes what it resolved into its report, which the
       check reads. The grades rebuilt their final DEFs byte for byte.
     - ``make check-floorplan check-floorplan-bad check-outline-bad`` and
       the compact flow through placement in CI, whose three builds run side
       by side in 15.4 minutes; runs 016 and 018
   * - A3
     - The derivative must meet the 120 MHz grade's targets in less room.
     - high
     - Thirteen attempts at global route cleared the X mouth's overflow
       (93 to 0) with deeper, emptier mouth blockages and Metal2 kept in
       reserve. Power-aware placement and repair and a 200 ps leaf aim then
       took workload power from 41.67 to 40.98 mW (paced 30.85 to 30.35 mW),
       where twenty attempts on the tree, the placement, the blockages and
       the routing left it. The rest of the miss was the placement density:
       at 0.62 the cells that the band could not hold stood in the channels
       and under the level memory, away from their units. At 0.80 the band
       holds them; the wire at global placement fell from 1.95 to 1.66 m,
       workload power to 40.54 mW (40.57 after ECO 1) and paced power to
       30.02 mW (30.04), with setup +0.782 ns, hold +0.071 ns and overflow 0.
     - sign-off of ``parrotlet_hdr-compact`` with ``--record`` (runs 016,
       018 and 020), density trials (run 020), ``make power-split``
   * - A4
     - ECO 1 on the derivative must change no clock net's wiring.
     - high
     - The ECO's make include holds the clock nets (1,236 on the layout of
       run 018) while the unchanged script runs. It changed 53 nets, the
       script's 52 and one Metal5 neighbour over the Y pair, and no clock
       net; without the hold it moved ``clknet_3_2__f__00490_``. Cells
       added, removed, moved and resized are 0 at sign-off, and the reach
       left after the ECO is 117 um. On run 020's layout the held ECO
       changed 60 nets and no clock net of 1,264, and the reach left is
       115 um; the unheld trial moved no clock net there either, so the
       hold trial fails as written (run 021).
     - ``make eco-nets`` (clock nets judged), ``eco-nets-bad``,
       ``eco-hold-trial``, ``spare-cells-left`` with its bad input; runs
       016 and 018
   * - A5
     - The SoC needs the derivative's views and a proof that its pins match
       the 120 MHz grade's in another outline.
     - medium
     - ``views/compact/`` holds the ECO's views with a manifest, covered by
       ``[[rebuilt]]``, and ``make variant-pins`` compares pins by edge and
       rank, straps by pitch and offset, and SIZE with the outline. The
       integration notes' *Variants* section says which views belong to
       which variant.
     - ``make variant-pins variant-pins-bad`` in CI and in ``make signoff``
   * - A6
     - Release 1.5 must sign off all six configurations from a clean
       checkout.
     - high
     - ``make signoff SIGNOFF_FLAGS=--release`` builds the three variants
       and their ECOs side by side. From a clean clone it rebuilt all three
       committed layouts byte for byte and gave SIGNOFF PASS with LOCK PASS
       for both grades and their ECOs, and every project check passed with
       its bad input. Both compact configurations failed on their power goal
       alone, since the release bars leave no item open, so release 1.5 is
       not made. The project's checks now run with ``make -k``, so a failing
       check no longer keeps the later ones from running.
       On the layout of run 020, placed at 0.80, the release run gave
       SIGNOFF PASS with LOCK PASS for all six configurations and every
       project check but the compact ECO's hold trial, which found no clock
       net moved without the hold and fails as written; release 1.5 is not
       made.
     - run 021 (release run on run 020's layout); run 019; run 017
       (stopped); runs 018 and 020 (records)
   * - M1
     - A reset that fell between clock edges reached ``awready``, ``wready``,
       ``arready``, ``bvalid``, ``rvalid`` and ``state_out`` without an edge.
       A master could count a read as taken while the bank saw no take, so
       ``rvalid`` never came and the bus hung, and a table-write request
       could meet address and data that were already clearing. The sink
       could take a state word with part of its bits cleared.
     - high
     - Every output but the input streams' ``tready`` changes on its own
       clock's edges. The bus readies, ``bvalid`` and ``rvalid`` are gated
       by the synchronous outputs of the two ``clk_axil`` synchronizers, and
       the state-out slice resets on a ``clk_core`` edge. A transfer taken
       before the readies close completes. The synchronizers' test bypass is
       a kit multiplexer, so the timer sees no path from a reset pin to an
       output in mode ``func``.
     - bench runs ``reset_core`` and ``reset_axil`` (outputs checked for a
       change between edges, and transfers taken on the edges after a fall);
       they fail on the RTL before the fix
   * - M2
     - The STATUS write-one-to-clear pulse lasts one bus cycle, so two core
       edges saw it, and a marker error that set its flag on the first
       (F) was cleared on the second.
     - medium
     - The clear acts on F alone, and a flag that an error sets on F or
       later stays set.
     - bench run ``markers`` (the W1C swept across the edge that sets the
       flag); it fails on the RTL before the fix
