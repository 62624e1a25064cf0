# PINS OF THE HAND-OFF LIBERTY, ONE FILE A CORNER
suppress_msg 1212
foreach path $::env(CHECK_VIEWS) {
  if { [catch {
    set before [lmap library [get_libs -quiet *] { get_name $library }]
    read_liberty $path
    set added [lmap library [get_libs -quiet *] { set name [get_name $library]; if { $name in $before } continue; set name }]
    if { [llength $added] != 1 } { error "read [llength $added] libraries" }
    set cell [get_lib_cells -quiet $added/$::env(CHECK_TOP)]
    if { [llength $cell] != 1 } { error "no cell $::env(CHECK_TOP) in $added" }
    set pins [get_lib_pins -quiet $added/$::env(CHECK_TOP)/*]
    foreach pin $pins {
      puts "libpin [file tail $path] [get_property $pin name] [get_property $pin direction]"
    }
  } message] } {
    puts "FAULT [file tail $path]: [string map {\n { }} $message]"
  }
}
puts "PINS DONE"
