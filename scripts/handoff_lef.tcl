# ABSTRACT OF THE HAND-OFF SET, AS THE LAYOUT DATABASE READS IT
if { [catch {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  set master [[ord::get_db] findMaster $::env(CHECK_TOP)]
  if { $master eq "NULL" } { error "no macro $::env(CHECK_TOP)" }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "size [expr { [$master getWidth] / double($micron) }] [expr { [$master getHeight] / double($micron) }]"
  puts "class [$master getType]"
  foreach term [$master getMTerms] {
    set shapes 0
    foreach pin [$term getMPins] { incr shapes [llength [$pin getGeometry]] }
    puts "lefpin [$term getName] [string tolower [$term getIoType]] [$term getSigType] $shapes"
  }
  puts "obstructions [llength [$master getObstructions]]"
} message] } {
  puts "FAULT lef: [string map {\n { }} $message]"
}
puts "LEF DONE"
