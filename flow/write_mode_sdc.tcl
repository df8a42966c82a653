foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# LINKED CELLS
# A cell without a Liberty view would drop out of the mean clock arrival that
# the port budgets count from, so every master with a signal pin needs one.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unlinked {}
dict for {name master} $masters {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals && [get_lib_cells -quiet */$name] eq ""} {
    lappend unlinked $name
  }
}
if {[llength $unlinked]} {
  error "no Liberty view for [join $unlinked {, }]"
}

# PARASITICS
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The level's SDC takes the mode from SIGNOFF_MODE. The tree is built, so the
# budgets count from the registers' mean propagated arrival. The file is
# sourced because the partitions' constraints stop early in capture with a
# return, which read_sdc refuses.
set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
