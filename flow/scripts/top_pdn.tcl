# POWER GRID OF THE TOP
# Followpins and M5/M6 straps under the top's own rows, a mesh of M8 and M9 over the whole die, and stacked
# vias from M9 down to the partitions' M6 supply pins. M7 carries signals only.
# The via pitches keep the cut spacing of the V6 to V8 layers. The stacks from M6 to M9 keep M7 and M8 at
# their least width, since a stack as wide as an M9 strap breaks the widest M7 allowed and packs its V6 cuts
# too close. Cuts split one by one on M7 and M8 break the least M7 width instead.
# The M5 and M6 straps repeat every 2.7 um, since the followpins between straps 5.4 um apart dropped 7%
# under the port buffers of the edge bands.

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 15.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 15.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -min_width_layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The halo keeps the top's M5 and M6 straps off the partitions' edges, where the pins on M4 to M6 are reached.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells trie_partition -grid_over_boundary \
  -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -min_width_layers {M7 M8}

# JOIN TABLES
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tables -layers {M4 M5}
