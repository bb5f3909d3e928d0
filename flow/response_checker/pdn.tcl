source [file dirname [info script]]/outline.tcl

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid. Rails and the M5, M6 and M7 straps serve the top rows, where M7
# keeps most of its tracks for the top's signals. M8 and M9 form the mesh that
# the bumps feed, each net every 5.4 um, so that an M7 strap meets M8 of its
# net every 5.4 um and a 16 um pad covers three M9 straps of its net.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.9
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.9

# V6 and V7 arrays at the cut pitch the deck takes, V8 wider still
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, whose own grid ends in M6 straps of 0.288 um, 1.3 ohm/um, that
# carry each partition's current along to the nearest top M7 strap of its net.
# M7 over the partitions, where no top signal runs, takes the place of the top
# straps there at a quarter of their pitch, so that run is at most 1.35 um.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {check_lane script_engine} \
  -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.4
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
