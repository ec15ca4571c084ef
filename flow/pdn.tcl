add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps, M5 across the macros, whose obstructions stop at M4
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper mesh
# M8 and M9 carry only power, so they are as wide as the kit allows without its two-cut rule, which
# starts above 1.805 um, and a 16 um bump pad covers two M9 straps of its net
set mesh_pitch $::env(EXI_MESH_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2.0 - 0.544}] -pitch $mesh_pitch -offset 1.6
set upper_pitch $::env(EXI_UPPER_MESH_PITCH)
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing [expr {$upper_pitch / 2.0 - 1.8}] -pitch $upper_pitch -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing [expr {$upper_pitch / 2.0 - 1.8}] -pitch $upper_pitch -offset 1.6

# the kit's spacing rules need wider via pitches between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins to M5
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# the 6 um queue macros get only one core M5 and M7 strap of a net but draw the most current per
# area, so they get straps of their own, with a small halo so that the rows beside keep their vias
define_pdn_grid -name queue_macros -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid queue_macros -layer M5 -width 0.408 -spacing 0.192 -pitch 1.2 -offset 0.2
add_pdn_stripe -grid queue_macros -layer M7 -width 0.544 -spacing 0.456 -pitch 2.0 -offset 0.3
add_pdn_connect -grid queue_macros -layers {M4 M5}
add_pdn_connect -grid queue_macros -layers {M5 M6}
add_pdn_connect -grid queue_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue_macros -layers {M7 M8}
