# SCAN FLOPS
# Every flip-flop becomes the muxed-D scan flop of its size, under the same name, with the shift enable on
# scan_enable. Both have only QN, so the function is unchanged. The scan inputs are stitched after the first
# placement. The masters differ in their pins, so each flop is made anew rather than swapped.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_enable] getNet]
if { $enable eq "NULL" } {
  set enable [odb::dbNet_create $block scan_enable]
  [$block findBTerm scan_enable] connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> size flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if { $scan_master eq "NULL" } { error "no scan flop for $name" }
  set name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}

# Any other kind of flip-flop would leave a chain short.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock] } {
    error "flip-flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan: $swapped flip-flops swapped for scan flops"
