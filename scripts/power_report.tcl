proc fail {message} {
  puts "FAIL power: $message"
  exit 1
}

foreach name {CHECK_NETLIST CHECK_LIBS CHECK_SDC CHECK_SPEF CHECK_VCD CHECK_VCD_SCOPE CHECK_WINDOW} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CHECK_NETLIST) $::env(CHECK_LIBS) $::env(CHECK_SDC) $::env(CHECK_VCD) $::env(CHECK_SPEF)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design nsg
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation
}

# ACTIVITY
read_vcd -scope $::env(CHECK_VCD_SCOPE) $::env(CHECK_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "no activity annotation read from $::env(CHECK_VCD)"
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0 || $annotated < 0.9 * $pins} {
  fail "the dump annotates only $annotated of $pins pins"
}

# POWER
# design_power gives internal, switching, leakage and total for the whole design, then for the sequential,
# combinational, clock, macro and pad groups. Standard-cell power is the total less macros and pads.
report_power -digits 6
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] < 24} {
  fail "design_power gave [llength $power] figures"
}
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
set cells [expr {$total - $macro - $pad}]
puts [format "WINDOW %s cells %.6e macros %.6e annotated %d of %d" $::env(CHECK_WINDOW) $cells $macro $annotated $pins]
