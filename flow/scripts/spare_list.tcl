source flow/spare_settings.tcl
set build $::env(NSG_BUILD)
read_db $build/final.odb
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# SPARES
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string equal -length [string length $spare_prefix] $name $spare_prefix]} continue
  set cluster ""
  regexp {^([0-9]+)_} [string range $name [string length $spare_prefix] end] -> cluster
  set tie_nets {}
  set clock_net ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_net $net
    } elseif {$net ni $tie_nets} {
      lappend tie_nets $net
    }
  }
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] $cluster [format %.3f [expr {[$box xMin] / double($units)}]] \
    [format %.3f [expr {[$box yMin] / double($units)}]] [join $tie_nets " "] $clock_net]
}
if {![llength $rows]} {
  puts "spare list: $build/final.odb holds no instance named $spare_prefix*"
  exit 1
}

# TABLE
set file [open $build/views/nsg_spares.csv w]
puts $file "instance,type,cluster,x_um,y_um,tie_net,clock_net"
foreach row [lsort -index 0 $rows] {
  puts $file [join $row ,]
}
close $file
puts "spare list: [llength $rows] spares in $build/views/nsg_spares.csv"
