source flow/scripts/common.tcl
if {[info exists ::env(VIEWS_THREADS)]} {
  set_thread_count $::env(VIEWS_THREADS)
}
set corner $::env(VIEW_CORNER)
set views $build/views
set spef $views/nsg_$corner.spef
set kit_libs $::env([string toupper $corner]_LIB_FILES)
foreach lib $kit_libs {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $spef

# MODEL CONSTRAINTS
# The functional SDC without its input drivers and output loads, which the tables below sweep instead.
set sdc [open constraints/nsg_func.sdc]
set text [read $sdc]
close $sdc
foreach command {set_driving_cell set_load} {
  if {[regsub -all -line "^$command .*\$" $text {} text] != 1} {
    error "model: constraints/nsg_func.sdc has not exactly one $command"
  }
}
file mkdir $build/objects
set model_sdc $build/objects/nsg_model_$corner.sdc
set sdc [open $model_sdc w]
puts -nonewline $sdc $text
close $sdc
set ::clock_tree_built 1
read_constraints $model_sdc

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}
set inputs {}
set outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $name
  } elseif {$name ni $clock_ports} {
    lappend inputs $name
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

proc source_port {clock} {
  get_full_name [lindex [get_property $clock sources] 0]
}

# An input pin's capacitance is its net's, wire included
proc pin_capacitance {port} {
  set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]
}

# TABLE INDICES
# The kit's own template points for output loads and for the data inputs' ideal ramps
set loads {0.001 0.0234 0.039 0.0648 0.108 0.18 0.3}
set data_transitions {0.0186 0.0966 0.174 0.3294 0.6408 1.263 2.5074}

# CLOCK DRIVERS
# A clock port's net can be a long RC line (clk_smp runs about 1.1 mm from its pin to its first buffer),
# and OpenSTA degrades an ideal ramp along it far more than the same transition from a driving gate. Each
# clock arc is therefore measured with each of the kit's buffers driving the clock port through its extracted
# net, less the delay that the same buffer has into the pin's lumped capacitance, which the chip's STA adds
# back. The index is that buffer's transition at the pin.
set drivers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set ::env(DRIVER_LIBS) $kit_libs
set ::env(DRIVER_CELLS) $drivers
set ::env(DRIVER_LOADS) [concat {*}[lmap port $clock_ports {list $port [pin_capacitance $port]}]]
set ::env(DRIVER_DERATES) $build/objects/nsg_model_${corner}_derates.sdc
set ::env(DRIVER_TABLE) $build/objects/nsg_model_${corner}_drivers.txt
set file [open $::env(DRIVER_DERATES) w]
puts $file [join [regexp -all -inline -line {^set_timing_derate .*$} $text] \n]
close $file
file delete $::env(DRIVER_TABLE)
exec sta -no_init -no_splash -exit flow/scripts/driver_delay.tcl >& $build/objects/nsg_model_${corner}_drivers.log
if {![file exists $::env(DRIVER_TABLE)]} {
  error "model: flow/scripts/driver_delay.tcl wrote no table, see $build/objects/nsg_model_${corner}_drivers.log"
}
set file [open $::env(DRIVER_TABLE)]
set driven [read $file]
close $file
proc lumped {port driver args} {
  dict get $::driven [list $port $driver] {*}$args
}

# INPUT CHECKS
# Setup and hold at each input against the clock pin of the capturing registers, with the block's derates,
# so the values hold the block's own on-chip variation. The data inputs take an ideal ramp, since their nets
# are short. A value is the data delay from the pin plus the register's check less the clock's delay from its
# pin (hold the other way round). Paths under a bound with -ignore_clock_latency (the crossings) count no
# clock delay, as the constraints time them.
set start [clock seconds]
set checks {}
foreach driver $drivers {
  set_driving_cell -lib_cell $driver [get_ports $clock_ports]
  foreach data_transition $data_transitions {
    set_input_transition $data_transition [get_ports $inputs]
    foreach port $inputs {
      foreach rf {rise fall} {
        foreach side {max min} {
          foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
              -group_path_count 100000 -endpoint_path_count 1] {
            if {[$path_end is_unconstrained]} continue
            set role [$path_end check_role]
            if {$role ni {setup hold recovery removal}} {
              error "model: $port reaches [get_full_name [$path_end pin]] through a $role check"
            }
            set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
            set related [source_port [$path_end target_clk]]
            set input_delay [[lindex [get_property $path_end points] 0] arrival]
            set data [ns [expr {[$path_end data_arrival_time] - $input_delay}]]
            set margin [ns [$path_end margin]]
            set clock_delay 0.0
            if {![$path_end is_path_delay]} {
              set clock_side [expr {$side eq "max" ? "min" : "max"}]
              set clock_delay [expr {[ns [$path_end target_clk_delay]] -
                [lumped $related $driver derated $clock_side $edge]}]
            }
            set value [expr {$side eq "max" ? $data + $margin - $clock_delay : $clock_delay + $margin - $data}]
            set type ${role}_[dict get {rise rising fall falling} $edge]
            set key [list $port $related $type $rf $data_transition $driver]
            if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
              dict set checks $key $value
            }
          }
        }
      }
    }
  }
}
puts "model: input checks measured in [expr {[clock seconds] - $start}] s"

# CLOCK TO OUTPUT
# Delays without derates, since the chip derates a model's delay arcs like any cell's. A port load changed
# after a timing update leaves OpenSTA timing that net without its wire, so the SPEF is read again after
# each load.
set start [clock seconds]
unset_timing_derate
set launches {}
foreach port $outputs {
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      if {[llength [find_timing_paths -${edge}_from $clock -to [get_ports $port] -path_delay max]]} {
        lappend launches [list $port $clock $edge]
      }
    }
  }
}
set delays {}
set latencies {}
foreach load $loads {
  set_load $load [get_ports $outputs]
  read_spef $spef
  foreach driver $drivers {
    set_driving_cell -lib_cell $driver [get_ports $clock_ports]
    foreach launch $launches {
      lassign $launch port clock edge
      set related [source_port $clock]
      set offset [expr {[ns [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]] +
        [lumped $related $driver nominal max $edge]}]
      foreach rf {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $clock -${rf}_to [get_ports $port] -path_delay max] {
          set key [list $port $related [dict get {rise rising_edge fall falling_edge} $edge]]
          dict set delays $key cell_$rf $driver $load [expr {[ns [$path_end data_arrival_time]] - $offset}]
          dict set delays $key ${rf}_transition $driver $load [get_property [get_ports $port] slew_max_$rf]
        }
      }
    }

    # Insertion delay range of each clock over its registers
    if {$load != [lindex $loads 0]} continue
    foreach clock [all_clocks] {
      set related [source_port $clock]
      foreach rf {rise fall} {
        set offset [expr {[ns [lindex [$clock waveform] [expr {$rf eq "rise" ? 0 : 1}]]] +
          [lumped $related $driver nominal max $rf]}]
        set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {
          set arrival [get_property $pin arrival_max_$rf]
          expr {[string is double -strict $arrival] ? $arrival - $offset : [continue]}
        }]
        if {![llength $arrivals]} continue
        set arrivals [lsort -real $arrivals]
        dict set latencies $related min_clock_tree_path cell_$rf $driver [lindex $arrivals 0]
        dict set latencies $related max_clock_tree_path cell_$rf $driver [lindex $arrivals end]
      }
    }
  }
}
puts "model: clock-to-output delays measured in [expr {[clock seconds] - $start}] s"

# LIBERTY TABLES
# A clock axis holds the drivers' transitions at that clock pin, in increasing order.
proc driver_axis {port rf} {
  lsort -real -index 1 [lmap driver $::drivers {list $driver [lumped $port $driver transition $rf]}]
}

proc numbers {values} {
  string cat {"} [join [lmap value $values {format %.5f $value}] {, }] {"}
}

proc table {group template indices rows} {
  set lines [list "$group ($template) \{"]
  set axis 0
  foreach index $indices {
    lappend lines "  index_[incr axis] ([numbers $index]);"
  }
  lappend lines "  values ( \\"
  foreach row $rows {
    lappend lines "    [numbers $row], \\"
  }
  set last [string range [lindex $lines end] 0 end-3]
  return [lreplace $lines end end "$last );" "\}"]
}

proc grid {values rows columns} {
  lmap row $rows {
    lmap column $columns {
      if {![dict exists $values $row $column]} {
        error "model: no value at $row and $column"
      }
      dict get $values $row $column
    }
  }
}

proc timing_group {related type tables} {
  set lines [list "timing () \{"]
  if {$related ne ""} {
    lappend lines "  related_pin : \"$related\";"
  }
  lappend lines "  timing_type : $type;"
  foreach line $tables {
    lappend lines "  $line"
  }
  return [lappend lines "\}"]
}

# PIN GROUPS
# Arcs gathered by port: insertion delay at the clock ports, setup and hold at the inputs and clock-to-output
# at the outputs.
set arcs {}
dict for {port types} $latencies {
  dict for {type groups} $types {
    set tables {}
    dict for {group values} $groups {
      set axis [driver_axis $port [string range $group 5 end]]
      set row [lmap point $axis {dict get $values [lindex $point 0]}]
      lappend tables {*}[table $group latency_5 [list [lmap point $axis {lindex $point 1}]] [list $row]]
    }
    dict lappend arcs $port [timing_group "" $type [linsert $tables 0 "timing_sense : positive_unate;"]]
  }
}
dict for {key groups} $delays {
  lassign $key port related type
  set axis [driver_axis $related [expr {$type eq "rising_edge" ? "rise" : "fall"}]]
  set index [list [lmap point $axis {lindex $point 1}] $loads]
  set tables {}
  foreach group {cell_rise rise_transition cell_fall fall_transition} {
    if {[dict exists $groups $group]} {
      set rows [grid [dict get $groups $group] [lmap point $axis {lindex $point 0}] $loads]
      lappend tables {*}[table $group delay_5x7 $index $rows]
    }
  }
  dict lappend arcs $port [timing_group $related $type $tables]
}
set constraints {}
dict for {key value} $checks {
  lassign $key port related type rf data_transition driver
  dict set constraints [list $port $related $type] $rf $data_transition $driver $value
}
foreach key [lsort [dict keys $constraints]] {
  lassign $key port related type
  set axis [driver_axis $related [expr {[string match *_rising $type] ? "rise" : "fall"}]]
  set index [list $data_transitions [lmap point $axis {lindex $point 1}]]
  set tables {}
  foreach rf {rise fall} {
    if {[dict exists $constraints $key $rf]} {
      set rows [grid [dict get $constraints $key $rf] $data_transitions [lmap point $axis {lindex $point 0}]]
      lappend tables {*}[table ${rf}_constraint constraint_7x5 $index $rows]
    }
  }
  dict lappend arcs $port [timing_group $related $type $tables]
}

proc pin_group {port} {
  set lines [list "pin (\"$port\") \{"]
  if {$port in $::outputs} {
    lappend lines "  direction : output;"
  } else {
    lappend lines "  direction : input;"
    if {$port in $::clock_ports} {
      lappend lines "  clock : true;"
    }
    lappend lines [format "  capacitance : %.5f;" [pin_capacitance $port]]
  }
  if {[dict exists $::arcs $port]} {
    foreach group [dict get $::arcs $port] {
      foreach line $group {
        lappend lines "  $line"
      }
    }
  }
  return [lappend lines "\}"]
}

# LIBRARY
# Units, thresholds and nominal conditions are the kit's at this corner, since every value was measured in them.
set kit [open [lindex $kit_libs 0]]
set kit_header [lindex [split [read $kit 20000] "\{"] 1]
close $kit
set text "library (nsg_$corner) \{\n"
append text "  comment : \"Generated by flow/scripts/timing_model.tcl from $build/final.odb and nsg_$corner.spef\";\n"
append text "  delay_model : table_lookup;\n"
foreach attribute {time_unit voltage_unit current_unit pulling_resistance_unit leakage_power_unit nom_process
    nom_temperature nom_voltage input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise
    output_threshold_pct_fall slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall
    slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall slew_derate_from_library} {
  if {![regexp -line "^\\s*$attribute : (.*);" $kit_header -> value]} {
    error "model: no $attribute in [lindex $kit_libs 0]"
  }
  append text "  $attribute : $value;\n"
}
append text "  capacitive_load_unit (1,pf);\n"
set templates {
  delay_5x7 {input_net_transition total_output_net_capacitance}
  constraint_7x5 {constrained_pin_transition related_pin_transition}
  latency_5 {input_net_transition}
}
dict for {template variables} $templates {
  append text "  lu_table_template ($template) \{\n"
  set axis 0
  foreach variable $variables {
    append text "    variable_[incr axis] : $variable;\n"
  }
  append text "  \}\n"
}

# Buses, most significant bit first
set buses {}
foreach port [concat $clock_ports $inputs $outputs] {
  if {[regexp {^(.*)\[([0-9]+)\]$} $port -> bus bit]} {
    dict lappend buses $bus $bit
  }
}
dict for {bus bits} $buses {
  set bits [lsort -integer -decreasing $bits]
  append text "  type ($bus) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : [llength $bits];\n"
  append text "    bit_from : [lindex $bits 0];\n    bit_to : [lindex $bits end];\n    downto : true;\n  \}\n"
}

set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
append text "  cell (nsg) \{\n"
append text [format "    area : %.3f;\n" [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
append text "    is_macro_cell : true;\n"
foreach port [lsort -dictionary [concat $clock_ports $inputs $outputs]] {
  if {[regexp {^(.*)\[[0-9]+\]$} $port -> bus]} continue
  foreach line [pin_group $port] {
    append text "    $line\n"
  }
}
dict for {bus bits} $buses {
  set direction [expr {"$bus\[[lindex $bits 0]\]" in $outputs ? "output" : "input"}]
  append text "    bus ($bus) \{\n      bus_type : $bus;\n      direction : $direction;\n"
  foreach bit [lsort -integer -decreasing $bits] {
    foreach line [pin_group "$bus\[$bit\]"] {
      append text "      $line\n"
    }
  }
  append text "    \}\n"
}
append text "  \}\n\}\n"

set file [open $views/nsg_$corner.lib w]
puts -nonewline $file $text
close $file
puts "model: $views/nsg_$corner.lib written from the routed block at the $corner corner"
