source /opt/signoff/sdc.tcl

# SPEED GRADE
# One layout serves both speed grades (plan, Speed grades). It is laid out at the 1.25 GHz grade's period and
# port budgets, the default here; each grade's sign-off configuration names its grade in PCL_GRADE. The 1.125 GHz
# grade keeps revision 1 of the partition budgets. The 1.25 GHz grade's revision 0 is that set scaled to 800 ps,
# and its revision 1 revises it once from flat timing at 800 ps (partition budgets, 1.25 GHz grade).
if {[info exists ::PCL_GRADE]} {
  set pcl_grade $::PCL_GRADE
} elseif {[info exists ::env(PCL_GRADE)]} {
  set pcl_grade $::env(PCL_GRADE)
} else {
  set pcl_grade 1250
}
if {$pcl_grade ni {1125 1250}} { error "PCL_GRADE is '$pcl_grade', not 1125 or 1250" }
set pcl_period [dict get {1125 888.889 1250 800} $pcl_grade]
set pcl_budget [dict get {
  1125 {key 650 cfg 600 cfg_valid 600 class 720 rx_in 600 rx_out 560 control 560 scan_in 660 scan_out 690}
  1250 {key 585 cfg 565 cfg_valid 540 class 640 rx_in 550 rx_out 512 control 522 scan_in 594 scan_out 621}
} $pcl_grade]

# CLOCK
create_clock -name clk -period $pcl_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DRIVERS AND LOADS
# Timing views of a hardened level are written without the driver, which would count into every arc.
if { ![info exists ::env(TIMING_VIEW)] } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they take twice the derate of the cells, on their setup and hold too.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]

set outside [at_mean_arrival clk]

# KEY AND CONFIGURATION, FROM THE SPINE'S ISSUE MUX
# The configuration's valid bit takes less, since it enables the write buffer's clock gates.
set_input_delay {*}$outside -max [dict get $pcl_budget key] [get_ports {key_*}]
set_input_delay {*}$outside -min 0 [get_ports {key_*}]
set issue [get_ports {cfg_addr* cfg_data* cfg_target*}]
set_input_delay {*}$outside -max [dict get $pcl_budget cfg] $issue
set_input_delay {*}$outside -min 0 $issue
set_input_delay {*}$outside -max [dict get $pcl_budget cfg_valid] [get_ports cfg_valid]
set_input_delay {*}$outside -min 0 [get_ports cfg_valid]

# CLASS WORD, TO THE SPINE'S FIRST JOIN STEP
set_output_delay {*}$outside -max [dict get $pcl_budget class] [get_ports {class_*}]
set_output_delay {*}$outside -min 0 [get_ports {class_*}]

# PASS-THROUGH
set_input_delay {*}$outside -max [dict get $pcl_budget rx_in] [get_ports {rx_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_in[*]}]
set_output_delay {*}$outside -max [dict get $pcl_budget rx_out] [get_ports {rx_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rx_out[*]}]

# RESET AND SCAN
# The flow times scan_enable as a functional input, with no case analysis, so that it also repairs hold on the
# shift paths. The modes of sign-off hold it by case analysis.
set control [get_ports {rst_n scan_enable}]
set_input_delay {*}$outside -max [dict get $pcl_budget control] $control
set_input_delay {*}$outside -min 0 $control
# The scan ports run between the top's west corner of the spine and the far partitions.
set_input_delay {*}$outside -max [dict get $pcl_budget scan_in] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [dict get $pcl_budget scan_out] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
