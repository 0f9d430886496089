# standard cells first: the first library sets the units
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# cells left to layout or never wanted
# The kit's sg13g2_lgcp_1 has no test enable, so synthesis must never build a clock gate from it.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -off

# a top without the WORKERS parameter sets its own count
set parameters {}
if {$::env(WORKERS) ne ""} {
  set parameters [list -parameter WORKERS=$::env(WORKERS)]
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters -include $::env(RTL_INCLUDE) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_stat.txt
report_design_area > $::env(SYNTH_REPORTS)/synth_area.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 -format end > $::env(SYNTH_REPORTS)/synth_ends.txt
write_netlist $::env(SYNTH_NETLIST)
