set top       $::env(DESIGN_TOP)
set out       $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc       $::env(SYNTH_SDC)

# LIBRARIES
foreach lib $::env(SLOW_LIBERTY) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef -library $lef
}
set_thread_count $::env(THREADS)

# Scan flops come in at layout.
set_dont_use {sg13g2_sdf*}

# REGISTERS
# Registers keep their names and polarity so that the equivalence and sign-off
# checks pair them with the RTL one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$rtl_files
link_design $top

# The clock gates of the RTL stay, including any whose enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
