# SCAN FLOP SWAP
# The kit's scan_replace does not work on ASAP7, so each DFFHQN is rebuilt as
# the SDFH of the same drive and threshold voltage. Both cells give QN = !D
# with the scan enable low, so the logic is unchanged. SE and SI stay open
# until the chains are stitched after the first global placement.
#
# This runs on the synthesized database ahead of the floorplan, in a session
# that reads no SDC. In a session that has the SDC loaded, STA drops each
# destroyed flop from the exceptions that name it, and the flow then writes
# exceptions with an empty -from that no later stage can read.
read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      error "$name has no net on $pin"
    }
    dict set nets $pin $net
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {
  [$inst getMaster] getName
}] {^DFF}]]
if { $remaining != 0 } {
  error "$remaining flops have no scan twin"
}
puts "Scan replace: $swapped flops swapped to their SDFH twins"

write_db $::env(RESULTS_DIR)/1_synth.odb
