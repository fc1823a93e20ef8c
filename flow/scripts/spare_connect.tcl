source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl
source flow/scripts/rounding_round.tcl
set base $::env(NSG_BASE)

# OPEN NETS
# The router counts no open pin as a violation. Each routed net is extracted from the spliced DEF, and a net whose
# pins the extraction does not reach from its driver is written out to be routed again.
load_routed $::env(SPARE_CONNECT_DEF) $base/objects/final
set routed [read_names $::env(SPARE_ROUTE_NETS)]
extract_corners [file dirname $::env(SPARE_CONNECT_OPEN)]/parasitics
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set report [utl::teeStringEnd]

# Unannotated drivers stand on lines of their own, each partly annotated one with its unreached loads below it.
set open {}
foreach line [split $report \n] {
  if {![regexp {^ {1,2}(\S+)$} $line -> pin]} continue
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} continue
  set net [[sta::sta_to_db_pin $found] getNet]
  if {$net ne "NULL" && [$net getName] in $routed && [$net getName] ni $open} {
    lappend open [$net getName]
    puts "spare connect: [$net getName] is open at $pin"
  }
}
foreach name $routed {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "spare connect: net $name is not in the design"
  }
}
write_names $::env(SPARE_CONNECT_OPEN) $open
puts "spare connect: [llength $open] of [llength $routed] routed nets open"
