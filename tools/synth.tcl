proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } { return [string trim $::env($name)] }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir [file dirname $netlist] $reports

# LIBRARIES
set_thread_count [setting SYNTH_THREADS 1]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]
set_port_buffer -none

# DESIGN
set options {}
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
foreach { name value } [setting SYNTH_PARAMETERS] { lappend options -parameter $name=$value }
read_rtl -top $top -ignore_assertions {*}$options {*}[setting SYNTH_FILES]

# Registers keep their names and stay even where constant or equal, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR .] [setting SYNTH_SDC]

# BUILD
set stages [setting SYNTH_STAGES]
if { $stages ne "" } {
  file delete -force $stages
  synthesize -stages $stages
} else {
  synthesize
}

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_design_area
write_netlist $netlist
