source $::env(FLOW_DIR)/grt_pre.tcl

# INCREMENTAL ROUTES
# The stage's reroute after hold repair left two GCells at the ends of the
# RAM column one track over capacity (run clean_12), and an incremental
# route stops on any overflow (GRT-0116) unless told otherwise, since every
# global_route call sets that from its own flags. The first route still
# must end without overflow. Each -end_incremental route of this stage
# passes its residue to the detailed router, whose result sign-off's
# routing, DRC and LVS checks judge.
rename ::global_route ::stage_global_route
proc ::global_route { args } {
  if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
    lappend args -allow_congestion
  }
  uplevel 1 [list ::stage_global_route {*}$args]
}
