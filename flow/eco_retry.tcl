# ECO ROUTE AGAIN
# A session of its own after the ECO's detailed route stopped on pins
# without access (flow/eco_route.tcl). It reads the database that the ECO
# wrote before routing, removes the wires of the stopped pins' nets, routes
# them globally and then routes the whole change in detail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_unrouted.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# The constraints again on the extracted wires, as in flow/eco.tcl.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_route.tcl

set file [open $::env(RESULTS_DIR)/5_4_eco_blocked.txt]
set names [split [string trim [read $file]] "\n"]
close $file
set block [ord::get_db_block]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "ECO: stopped net $name not found"
  }
  lappend nets $net
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
wires_off $nets
global_route -end_incremental
puts "ECO: [llength $nets] stopped nets routed again"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
eco_route $names
