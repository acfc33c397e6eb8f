# DESIGN
set design_top parrotlet_hdr
set flow_dir   $::env(FLOW_DIR)
set threads    $::env(THREADS)

# LIBRARIES
set tech_lef     $::env(TECH_LEF)
set cell_lefs    $::env(CELL_LEFS)
set slow_liberty $::env(SLOW_LIBERTY)
set rc_settings  $::env(PLATFORM_DIR)/setRC.tcl
set func_sdc     $::env(FUNC_SDC)   ;# the grade's functional constraints
set line_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set level_master RM_IHPSG13_1P_512x32_c2_bm_bist

# FLOORPLAN
# The outline is frozen. The floorplan stops when the synthesized cells, at
# their scan twins' area, and the macros fill this core further than the
# tolerance from the target utilization.
set site_name             CoreSite
set track_x               0.48   ;# vertical tracks on Metal1 to Metal5, on the cells' pin grid
set track_y               0.42   ;# horizontal tracks
set die_area              {0 0 2219.52 1387.26}
set core_area             {10.08 11.34 2209.44 1375.92}   ;# 4582 sites by 361 rows
set core_utilization      0.52
set utilization_tolerance 0.01
set aspect_ratio          1.6    ;# die width over height, long side east-west
set line_channel          150.0  ;# between the pin edges of a pair, um
set pair_gap              20.0   ;# between the backs of neighbouring pairs, um
set macro_halo            10.0   ;# placement keep-out around every macro, um
set mouth_depth           40.0   ;# partial blockage below a channel mouth, um
set mouth_reach           40.0   ;# and up into the channel, um
set mouth_density         50     ;# percent of the mouth the placer may fill
set north_row_start       centred ;# or the pairs' distance from the core's west edge, um
set level_orientation     R0     ;# level memory in the north-east corner, pins facing south

# The compact derivative's core is 230 um narrower, so the level memory
# stands rotated at the east end of the north row with its pins facing west
# across a channel of its own, and the X pair stands on the core's west edge.
# Its lanes fill the band below the strips, so the mouths reach twice as far
# up the channels and take a fifth of their area in cells.
if {$::env(GRADE) eq "compact"} {
  set die_area          {0 0 1989.60 1243.62}
  set core_area         {10.08 11.34 1979.52 1232.28}   ;# 4103 sites by 323 rows
  set core_utilization  0.65
  set north_row_start   0.0
  set level_orientation MXR90
  set mouth_reach       80.0
  set mouth_density     20
}

# Line-window wrappers by word part, west to east. Bank 0 sits on the west
# side of each channel with its pins facing east, bank 1 mirrors it.
set line_pairs {
  x {u_line_window.g_bank[0].u_x u_line_window.g_bank[1].u_x}
  z {u_line_window.g_bank[0].u_z u_line_window.g_bank[1].u_z}
  y {u_line_window.g_bank[0].u_y u_line_window.g_bank[1].u_y}
}
set level_wrapper u_level_memory.u_sram

# PINS
# Stream ports go on the south edge in this order from west to east, buses
# from bit 0 up. Every other port goes on the west edge.
set south_ports {
  pix_in_tdata pix_in_tuser pix_in_tlast pix_in_tvalid pix_in_tready
  state_in_tdata state_in_tuser state_in_tlast state_in_tvalid state_in_tready
  state_out_tdata state_out_tuser state_out_tlast state_out_tvalid state_out_tready
}
set south_pin_layer Metal2
set west_pin_layer  Metal3
set pin_corner_gap  40.0        ;# kept free of pins at each end of an edge, um

# POWER GRID
set rail_width         0.44
set strap_width        2.2      ;# TopMetal1
set strap_pitch        75.6     ;# per net, VDD and VSS alternate every 37.8 um
set strap_offset       37.8     ;# from the west edge of the core
set level_stripe_width 2.0      ;# Metal5 across the level memory
set level_stripe_pitch 15.12

# SCAN
set scan_enable_port scan_en
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# PLACEMENT
set place_density   0.62
set timing_driven   1

# The compact derivative's band below the strips is 424.7 um high. At 0.62
# the placer spread its cells past the band into the channels and under the
# level memory, and its wire at global placement ran 9% over the 120 MHz
# grade's (1.95 m against 1.78 m), which its lanes paid for in switching
# power. At 0.80 the band holds them and the wire at global placement is
# 1.66 m; the tree still spreads within its limit there (plan, Compact
# derivative, Closure).
if {$::env(GRADE) eq "compact"} {
  set place_density 0.80
}

# SPARE CELLS
# Clusters of unused cells for metal-only changes, placed after global
# placement in proportion to the logic. The mix follows the netlist's own.
set spare_prefix            spare
set spare_pitch             120.0  ;# bin edge, um
set spare_min_logic         40     ;# a bin with fewer logic cells leans on its neighbours
set spare_logic_per_cluster 400    ;# logic cells per cluster in a dense bin
set spare_bound             135.0  ;# nearest spare of each type from any logic cell, um (Manhattan)
set spare_spread            30.0   ;# a cluster's own extent once legalized, and later moves, um
set spare_cluster {
  sg13g2_inv_1 2  sg13g2_nand2_1 2  sg13g2_nor2_1 1  sg13g2_nand3_1 1
  sg13g2_xor2_1 1  sg13g2_xnor2_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 2  sg13g2_mux2_1 1  sg13g2_buf_2 1  sg13g2_buf_8 1
  sg13g2_sdfrbpq_1 1  sg13g2_tiehi 1
}
set spare_tie_low       sg13g2_tielo
set spare_tie_low_pin   L_LO
set spare_tie_fanout    8      ;# the kit's Liberty fanout limit
set spare_cluster_width 24.0   ;# um, about five rows of cells
set spare_cluster_rows  5

# The 140 MHz grade and the compact derivative keep their clusters off the
# cells of their tightest paths.
set spare_clear_paths    [expr {$::env(GRADE) in {140 compact}}]
set spare_path_slack     0.5    ;# setup slack at global placement, ns
set spare_path_clearance 6.0    ;# kept free of tight cells around a cluster's rows, um
set spare_shift_limit    20.0   ;# farthest a cluster moves off them, um (Manhattan)

# They also cover every place where a later stage may put a cell, sampled
# on a grid over the rows outside the macros and their halos.
set spare_cover_rows    [expr {$::env(GRADE) in {140 compact}}]
set spare_sample_pitch  10.0   ;# um

# ECO 1's gates, each taken nearest the centre of its registers. On the
# 140 MHz grade and the compact derivative every cluster that may serve a
# gate holds one more of its type, so that each cluster keeps its own mix
# after the ECO. The reset bit
# of the bank takes a NOR2 and an inverter or an inverter and a NAND2, by the
# sense of the bus reset gate, so all three are held for it.
set spare_reserve_eco    [expr {$::env(GRADE) in {140 compact}}]
set spare_reserve_margin 60.0   ;# beyond the nearest cluster, twice the spread, um
set spare_eco_gates {
  sg13g2_xnor2_1 {u_level_memory.window_sum_r8[0][0] u_shadows.frame_ghost_threshold[0] u_level_memory.ghost_r9[0]}
  sg13g2_xnor2_1 {u_level_memory.window_sum_r8[0][1] u_shadows.frame_ghost_threshold[1] u_level_memory.ghost_r9[0]}
  sg13g2_xnor2_1 {u_level_memory.window_sum_r8[0][2] u_shadows.frame_ghost_threshold[2] u_level_memory.ghost_r9[0]}
  sg13g2_xor2_1  {u_level_memory.window_sum_r8[0][3] u_shadows.frame_ghost_threshold[3] u_level_memory.ghost_r9[0]}
  sg13g2_xor2_1  {u_level_memory.window_sum_r8[0][4] u_shadows.frame_ghost_threshold[4] u_level_memory.ghost_r9[0]}
  sg13g2_xnor2_1 {u_level_memory.window_sum_r8[1][0] u_shadows.frame_ghost_threshold[0] u_level_memory.ghost_r9[1]}
  sg13g2_xnor2_1 {u_level_memory.window_sum_r8[1][1] u_shadows.frame_ghost_threshold[1] u_level_memory.ghost_r9[1]}
  sg13g2_xnor2_1 {u_level_memory.window_sum_r8[1][2] u_shadows.frame_ghost_threshold[2] u_level_memory.ghost_r9[1]}
  sg13g2_xor2_1  {u_level_memory.window_sum_r8[1][3] u_shadows.frame_ghost_threshold[3] u_level_memory.ghost_r9[1]}
  sg13g2_xor2_1  {u_level_memory.window_sum_r8[1][4] u_shadows.frame_ghost_threshold[4] u_level_memory.ghost_r9[1]}
  {sg13g2_nand3_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_o21ai_1} u_level_memory.ghost_r9[0]
  {sg13g2_nand3_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_o21ai_1} u_level_memory.ghost_r9[1]
  {sg13g2_nor2_1 sg13g2_inv_1 sg13g2_nand2_1} u_regbank.ghost_threshold[0]
}

# ROUTING LAYERS
# Metal1 carries the rails and the cell pins, so signal routing starts on Metal2.
set signal_layers {Metal2 Metal5}
set grid_layers   {Metal1 Metal5 TopMetal1}

# CLOCK TREE TO GDS
# Corner views lie beside the slow ones and differ only in the corner part of
# the name, standard cells first, then macros.
set slow_suffix slow_1p08V_125C
set corner_suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set shift_sdc constraints/parrotlet_hdr_shift.sdc

# wire corners
# The extraction rules hold one nominal model. Sign-off forms maximum and
# minimum RC by scaling every extracted capacitance, and the estimates before
# routing take the same factors.
set rcx_rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set wire_scales {slow 1.12 typ 1.0 fast 0.88}

# clock tree
set clock_fanout_limit 8             ;# the kit's Liberty limit binds clock nets too
set cts_cluster_size   8             ;# sinks under a leaf, at most the fanout limit
set clock_buffer       sg13g2_buf_8  ;# SRAM clocks, tree balance and bare roots, not the tree itself
set clock_pin_buffer   sg13g2_buf_16 ;# a clock pin with several loads drives this one instead
set clock_skew_limit   0.30          ;# register arrivals within one clock, ns
set clock_names        {clk_core clk_axil}
set macro_clock_pin    A_CLK
set macro_clock_lead   1.0           ;# SRAM clock ahead of its own leaf, ns at the slow corner
# At 140 MHz the SRAM read paths bind (6.8 ns from clock to DOUT at slow),
# while their input paths keep 0.9 ns, so that grade's SRAMs take their
# clock straight from the clock pin's net.
if {$::env(GRADE) eq "140"} {
  set macro_clock_lead 1.3
}
set tree_balance_limit 0.08          ;# between the mean register arrivals of the two clocks, ns

# power-aware steps
# Placement and repair may price power beside area and timing: registers are
# lined up for their clock and their clock pins priced, and the switching of
# each net is priced from a simulation with random inputs. The commands are
# the layout tool's own and stand in its hook. The compact derivative takes
# them, since its tree and lanes drew 0.9 mW over the 120 MHz grade's figure
# (plan, Compact derivative).
set power_aware_steps 0
if {$::env(GRADE) eq "compact"} {
  set power_aware_steps 1
}

# timing repair
# The 140 MHz grade reached only +0.34 ns at placement on the mended RTL and
# +0.29 ns at sign-off, below the +0.417 ns kept margin, so its repair aims
# at that margin.
set setup_margin 0.05
set hold_margin  0.10                ;# the SRAMs' hold times need it
if {$::env(GRADE) eq "140"} {
  set setup_margin 0.45
}

# power recovery
# Recovery sizes cells down to this setup slack on the global-route
# estimate, which mostly reads 0.6 to 0.8 ns below sign-off. On the mended
# RTL the worst paths of the 140 MHz grade and the compact derivative read
# only 0.13 and 0.17 ns better at sign-off than on the global routes, so
# their recovery keeps the +0.417 ns kept margin, a sign-off goal of the
# derivative.
set recover_setup_margin 0.0         ;# ns
if {$::env(GRADE) in {140 compact}} {
  set recover_setup_margin 0.417
}

# global routing and antennas
# Crowding Metal2 slows detailed routing most, so it keeps the most spare capacity.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# The compact derivative's lanes spill into the channels, and the noise
# table's read logic stands in the X channel above the mouth blockage, where
# Metal2 overflowed at 0.65. Its detailed routing took 32 s with no marker at
# that overflow, so Metal2 keeps less in reserve there. Power-aware placement
# draws the lanes' busiest nets closer together, and left 1 to 3 tracks over
# at 0.5, so Metal2 keeps 0.45.
if {$::env(GRADE) eq "compact"} {
  set route_adjustments {Metal2 0.45 Metal3 0.5 Metal4 0.15 Metal5 0.15}
}
set antenna_diode     sg13g2_antennanp
set antenna_margin    10             ;# percent below the allowed ratios

# decap
# Decap goes in before detailed routing, so that the router sees its Metal1.
# Put in at fill, it broke the kit's Metal1 spacing rule. Free sites around
# the clock roots and along the SRAMs' pin edges are filled first, and the
# static drop, highest in the lanes, places the rest of the target. The target
# is about the capacitance that the logic switches in one core cycle (54 mW at
# 1.2 V and 120 MHz gives 0.31 nF).
set decap_cells       {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}  ;# pF, from the kit's netlists at the typical corner
set decap_target      300.0  ;# pF
set decap_clock_sinks 256    ;# registers below a clock buffer that gets decap around it
set decap_clock_reach 25.0   ;# um around each such buffer
set decap_macro_reach 20.0   ;# um out from each SRAM's pin edge, past its halo

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
