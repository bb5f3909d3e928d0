# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which hides hold misses at the top. Each
# view is therefore written in a session of its own with one corner loaded.
if { [llength $::env(CORNERS)] != 1 } {
  error "abstract: load one corner at a time, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The SDC has no set_driving_cell: a driving cell on the clock port would be
# counted into every arc of the model and read as extra hold at the top.
read_sdc $::env(ABSTRACT_SDC)
source $::env(LAYER_PARASITICS_FILE)

# a routed block gives its extracted wires and its tree's insertion delay
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if { [file exists $spef] } {
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif { [string match 3_* $::env(ABSTRACT_STAGE)] } {
  estimate_parasitics -placement
} else {
  error "abstract: no parasitics for $::env(ABSTRACT_STAGE)"
}
write_timing_model -corner $view_corner -library_name ${design}_$view_corner $::env(ABSTRACT_DIR)/${design}_$view_corner.lib

# one LEF, from the slow session
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
