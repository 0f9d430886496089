# one corner a session, so each timing view takes its own corner's arcs
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
source $::env(VIEW_SDC)

write_timing_model -library_name pirita_demod_$::env(VIEW_CORNER) $::env(VIEW_LIBERTY)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
