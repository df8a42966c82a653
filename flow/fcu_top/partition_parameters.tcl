# PARTITION PARAMETERS
# The HDL front end records every parameter of a blackboxed module on its
# instances, local ones included. The partitions are built with their
# defaults, and OpenROAD's netlist reader takes no parameters, so they are
# removed from the partition instances.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$partition]
  set names {}
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$partition
  }
}
