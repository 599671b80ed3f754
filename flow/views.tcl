set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# hand-off views of the routed block, one corner a session, since with several corners loaded the fast
# model takes the slow clock-to-output and hides hold at the top
read_spef $::env(VIEW_SPEF)
set stem $::env(STAGE_DIR)/srs

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
write_timing_model -library_name srs_$::env(VIEW_CORNER) $stem\_$::env(VIEW_CORNER).lib
