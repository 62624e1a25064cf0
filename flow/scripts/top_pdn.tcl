# POWER GRID OF THE TOP
# Followpins and M5/M6 straps under the top's own rows, a mesh of M8 and M9 over the whole die, stacked vias
# from M9 down to the top's M6 straps, and M7 straps over the partitions, which take their M6 supply pins.
# The via pitches keep the cut spacing of the V6 to V8 layers. The stacks from M6 to M9 keep M7 and M8 at
# their least width, since a stack as wide as an M9 strap breaks the widest M7 allowed and packs its V6 cuts
# too close. Cuts split one by one on M7 and M8 break the least M7 width instead.
# The M5 and M6 straps repeat every 2.7 um, since the followpins between straps 5.4 um apart dropped 7%
# under the port buffers of the edge bands.
# M9 straps stand at the widest allowed width every 6 um, so that each 12-um bump pad covers two of its own
# net. With the mesh at 15 um, a pad fed a single strap and the partitions drew their current through the
# few stacks beneath it, which read 5.7% of drop.
# The M8 straps keep out of the 8-um edge bands and the row channel, where they left no room for the stacks'
# least-width M8, so that the port buffers there are fed through stacks and not along 95 um of M6 from the
# spine, which read 4.2% in the bands. That takes a pitch of 20 um, since the channel is 11.9 um wide.

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE
# The M9 straps are the block's supply pins, where the chip's bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 9.26
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -min_width_layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The halo keeps the top's M5 and M6 straps off the partitions' edges, where the pins on M4 to M6 are reached.
# M7 straps cross every M6 supply pin of a partition and every M8 strap above it, so that its current spreads
# over some 250 via arrays a net instead of a hundred single-cut stacks.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells trie_partition -grid_over_boundary \
  -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.114
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.114

# JOIN TABLES
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tables -layers {M4 M5}
