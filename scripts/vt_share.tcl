# LIMIT AND INPUTS
# The partition's and the top's DEF or Verilog netlist, in that order
set limit 25.0
set partition trie_partition
lassign $argv partition_file top_file

proc fail { reason } {
  puts "VT SHARE FAIL: $reason"
  exit 1
}

# CELL MASTERS
# Taps, fillers and decaps are physical only and carry no logic, so they are not counted.
proc masters { file } {
  if { $file eq "" || ![file readable $file] } { fail "missing [list $file]" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  if { [string match *.def $file] } {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if { $start < 0 || $end < 0 } { fail "no COMPONENTS section in $file" }
    foreach { line master } [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
      lappend found $master
    }
  } else {
    foreach { line master } [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
      if { $master ni { module input output inout wire assign } } { lappend found $master }
    }
  }
  if { ![llength $found] } { fail "no cells in $file" }
  return $found
}

proc count { file } {
  set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 physical 0 partitions 0 macros 0]
  foreach master [masters $file] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      dict incr counts physical
    } elseif { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] } {
      dict incr counts cells
      dict incr counts [dict get {SL slvt L lvt R rvt} $flavour]
    } elseif { $master eq $::partition } {
      dict incr counts partitions
    } else {
      dict incr counts macros
    }
  }
  return $counts
}

proc share { counts } {
  expr { 100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells]) }
}

proc show { name counts } {
  puts [format "%-15s %7d cells, SLVT %6d (%4.1f%%), LVT %6d, RVT %5d, %d physical and %d macros left out" $name \
    [dict get $counts cells] [dict get $counts slvt] [share $counts] [dict get $counts lvt] [dict get $counts rvt] \
    [dict get $counts physical] [dict get $counts macros]]
}

# LEVELS AND THE WHOLE BLOCK
set inner [count $partition_file]
set outer [count $top_file]
set instances [dict get $outer partitions]
if { $instances == 0 } { fail "$top_file has no instance of $partition" }
set whole [dict create]
foreach key { cells slvt lvt rvt physical macros } {
  dict set whole $key [expr { $instances * [dict get $inner $key] + [dict get $outer $key] }]
}
show $partition $inner
show "top's own" $outer
show "whole block" $whole
puts "whole block: $instances partition instances and the top's own cells"

# VERDICT
set over {}
foreach { name counts } [list $partition $inner top $outer "whole block" $whole] {
  if { [share $counts] >= $limit } { lappend over [format "%s %.1f%%" $name [share $counts]] }
}
if { [llength $over] } {
  fail "SLVT at or over $limit% of cells: [join $over {, }]"
}
puts [format "VT SHARE PASS: SLVT %.1f%% (partition), %.1f%% (top), %.1f%% (whole block), limit under %.0f%%" \
  [share $inner] [share $outer] [share $whole] $limit]
