foreach lib $::env(DRIVER_LIBS) {
  read_liberty $lib
}

# FEEDTHROUGHS
# One input port for each load and driver, wired straight to an output, so that the driver's delay and
# transition come out as the chip's STA computes them into a Liberty pin's lumped capacitance.
set cases {}
foreach {name capacitance} $::env(DRIVER_LOADS) {
  foreach cell $::env(DRIVER_CELLS) {
    lappend cases [list $name $capacitance $cell]
  }
}
set ports {}
set body {}
for {set index 0} {$index < [llength $cases]} {incr index} {
  lappend ports in$index out$index
  append body "  input in$index;\n  output out$index;\n  assign out$index = in$index;\n"
}
set file [open $::env(DRIVER_TABLE).v w]
puts $file "module lumped ([join $ports {, }]);"
puts -nonewline $file $body
puts $file endmodule
close $file
read_verilog $::env(DRIVER_TABLE).v
link_design lumped

create_clock -name virtual -period 10.0
set_input_delay -clock virtual 0.0 [all_inputs]
set_output_delay -clock virtual 0.0 [all_outputs]
for {set index 0} {$index < [llength $cases]} {incr index} {
  lassign [lindex $cases $index] name capacitance cell
  set_driving_cell -lib_cell $cell [get_ports in$index]
  set_load $capacitance [get_ports in$index]
}

# DELAYS
# Nominal first, then early and late with the block's derates.
set rows {}
foreach pass {nominal derated} {
  if {$pass eq "derated"} {
    source $::env(DRIVER_DERATES)
  }
  for {set index 0} {$index < [llength $cases]} {incr index} {
    lassign [lindex $cases $index] name capacitance cell
    foreach side {min max} {
      foreach rf {rise fall} {
        set path_end [find_timing_paths -${rf}_from [get_ports in$index] -to [get_ports out$index] -path_delay $side]
        if {[llength $path_end] != 1} {
          error "driver: no $side $rf path from $cell into $capacitance pF"
        }
        dict set rows [list $name $cell] $pass $side $rf [sta::time_sta_ui [$path_end data_arrival_time]]
      }
    }
    foreach rf {rise fall} {
      dict set rows [list $name $cell] transition $rf [get_property [get_ports in$index] slew_max_$rf]
    }
  }
}

set file [open $::env(DRIVER_TABLE) w]
dict for {key row} $rows {
  puts $file [list $key $row]
}
close $file
