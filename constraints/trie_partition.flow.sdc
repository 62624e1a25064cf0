source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 888.889 [get_ports clk]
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
set issue [get_ports {key_* cfg_addr* cfg_data* cfg_target*}]
set_input_delay {*}$outside -max 650 $issue
set_input_delay {*}$outside -min 0 $issue
set_input_delay {*}$outside -max 600 [get_ports cfg_valid]
set_input_delay {*}$outside -min 0 [get_ports cfg_valid]

# CLASS WORD, TO THE SPINE'S FIRST JOIN STEP
set_output_delay {*}$outside -max 720 [get_ports {class_*}]
set_output_delay {*}$outside -min 0 [get_ports {class_*}]

# PASS-THROUGH
set_input_delay {*}$outside -max 600 [get_ports {rx_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_in[*]}]
set_output_delay {*}$outside -max 560 [get_ports {rx_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rx_out[*]}]

# RESET AND SCAN
# The flow times scan_enable as a functional input, with no case analysis, so that it also repairs hold on the
# shift paths. The modes of sign-off hold it by case analysis.
set control [get_ports {rst_n scan_enable}]
set_input_delay {*}$outside -max 580 $control
set_input_delay {*}$outside -min 0 $control
# The scan ports run between the top's west corner of the spine and the far partitions.
set_input_delay {*}$outside -max 660 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 690 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
