source /opt/signoff/sdc.tcl

# SPEED GRADE
# One layout serves both speed grades (plan, Speed grades). It is laid out at the 1.25 GHz grade's period and
# port budgets, the default here; each grade's sign-off configuration names its grade in PCL_GRADE. The
# neighbours run on the same clock and keep their shares of the period: 50% on the receive bus, 45% on the
# header bus and the other ports, 40% on the result (the specification's port budgets of each grade).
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
  1125 {rx 445 header 400 result 355}
  1250 {rx 400 header 360 result 320}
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
# The memories, the partitions' ones included for flat timing, have a typical view only, so they take twice
# the derate of the cells, on their setup and hold too.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -cell_check -late 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]

set outside [at_mean_arrival clk]

# HEADER BUS
set_input_delay {*}$outside -max [dict get $pcl_budget header] [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$outside -max [dict get $pcl_budget header] [get_ports hdr_credit]
set_output_delay {*}$outside -min 0 [get_ports hdr_credit]

# RESULT
set_output_delay {*}$outside -max [dict get $pcl_budget result] [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# PASS-THROUGH
set_input_delay {*}$outside -max [dict get $pcl_budget rx] [get_ports {rx_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_in[*]}]
set_output_delay {*}$outside -max [dict get $pcl_budget rx] [get_ports {rx_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rx_out[*]}]

# RESET AND SCAN
# The flow times scan_enable as a functional input, with no case analysis, so that it also repairs hold on the
# shift paths. The modes of sign-off hold it by case analysis.
set_input_delay {*}$outside -max [dict get $pcl_budget header] [get_ports {rst_n scan_enable scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_enable scan_in[*]}]
set_output_delay {*}$outside -max [dict get $pcl_budget header] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
