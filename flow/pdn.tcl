# Power grid: M1/M2 rails, M5/M6 straps over the cells and across every macro's M4 supply pins,
# M7 straps to join M6 to an M8/M9 mesh, which the bumps feed on M9.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and lower straps; M5 crosses the macros, whose obstructions stop at M4
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper mesh; M7 also carries signals, M8 and M9 only power, so they are as wide as the kit
# allows without the two-cut rule above 1.805 um; a 16 um bump pad covers two M9 straps of its net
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

# macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# queue macros: 6 um wide, so the core's M5 and M7 cross each with one strap of a net, while
# their two ports draw the most current per area of any macro; their own M5 and M7 straps
# end at the macro, with a small halo so that the rows beside keep their vias
define_pdn_grid -name queue_macros -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid queue_macros -layer M5 -width 0.408 -spacing 0.192 -pitch 1.2 -offset 0.2
add_pdn_stripe -grid queue_macros -layer M7 -width 0.544 -spacing 0.456 -pitch 2.0 -offset 0.3
add_pdn_connect -grid queue_macros -layers {M4 M5}
add_pdn_connect -grid queue_macros -layers {M5 M6}
add_pdn_connect -grid queue_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue_macros -layers {M7 M8}
