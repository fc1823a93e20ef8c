proc fail {message} {
  puts "FAIL spares: $message"
  exit 1
}

foreach name {CHECK_SPARE_DB CHECK_SPARE_PLAN CHECK_SPARE_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# SETTINGS
set settings $::env(CHECK_SPARE_SETTINGS)
if {![file readable $settings]} {
  fail "settings $settings are missing"
}
if {[catch {source $settings} message]} {
  fail "$settings: $message"
}
foreach name {spare_mix spare_prefix spare_flop spare_reach spare_cluster_radius} {
  if {![info exists $name]} {
    fail "$settings does not set $name"
  }
}

# PLAN
set plan_file $::env(CHECK_SPARE_PLAN)
if {![file readable $plan_file]} {
  fail "plan $plan_file is missing"
}
set file [open $plan_file]
set lines [split [read -nonewline $file] \n]
close $file
set header "cluster\tx_um\ty_um\tdomain\tleaf"
if {[lindex $lines 0] ne $header} {
  fail "$plan_file does not start with the header line"
}
set clusters {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  lassign $fields cluster x y domain leaf
  if {[llength $fields] != 5 || $cluster ne [format %02d [dict size $clusters]] || ![string is double -strict $x]
      || ![string is double -strict $y] || $domain ni {clk_smp clk_fab} || ![regexp {^\S+$} $leaf]} {
    fail "$plan_file line $number does not parse: $line"
  }
  dict set clusters $cluster [list $x $y $leaf]
}
if {![dict size $clusters]} {
  fail "$plan_file holds no cluster"
}

# DATABASE
set db_file $::env(CHECK_SPARE_DB)
if {![file readable $db_file]} {
  fail "database $db_file is missing"
}
if {[catch {read_db $db_file} message]} {
  fail "$db_file: $message"
}
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set misses {}
proc miss {kind text} {
  lappend ::misses [list $kind $text]
}

proc centre {inst} {
  global units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# A pin left open is either on no net or alone on its net.
proc open_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

# PLANNED SPARES
set planned {}
dict for {cluster entry} $clusters {
  foreach {master count} $spare_mix {
    if {$master eq $spare_flop && [lindex $entry 2] eq "-"} continue
    regsub {^sg13g2_} $master {} type
    for {set index 0} {$index < $count} {incr index} {
      dict set planned ${spare_prefix}${cluster}_${type}_$index [list $cluster $master]
    }
  }
}

# CELLS AND PINS
set tie_inputs {}
set flops 0
dict for {name entry} $planned {
  lassign $entry cluster master
  lassign [dict get $clusters $cluster] point_x point_y leaf
  set tie ${spare_prefix}${cluster}_tie_lo
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss missing "$name is missing"
    continue
  }
  set cell_master [$inst getMaster]
  if {[$cell_master getName] ne $master} {
    miss master "$name is [$cell_master getName], not $master"
    continue
  }
  if {![$inst isPlaced]} {
    miss place "$name is not placed"
  } else {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$distance > $spare_cluster_radius} {
      miss place [format "%s lies %.1f um from the point of cluster %s" $name $distance $cluster]
    }
  }
  if {$master eq $spare_flop} {
    incr flops
  }

  # The tielo drives the tie net, which is checked per cluster below.
  if {[regexp {tielo$} $master]} continue
  set left_open [expr {[regexp {tiehi$} $master] || [$cell_master getType] eq "CORE_ANTENNACELL"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$left_open || [$iterm isOutputSignal]} {
      if {![open_pin $iterm]} {
        miss output "$name/$pin reaches another pin through [$net getName]"
      }
    } elseif {$master eq $spare_flop && $pin eq "CLK"} {
      if {[net_name $net] ne $leaf} {
        miss clock "$name/CLK is on [net_name $net], not on leaf $leaf"
      }
    } else {
      dict set tie_inputs $cluster "$name/$pin" 1
      if {[net_name $net] ne $tie} {
        miss input "$name/$pin is on [net_name $net], not on $tie"
      }
    }
  }
}

# TIE NETS
dict for {cluster entry} $clusters {
  set tie ${spare_prefix}${cluster}_tie_lo
  set driver ${spare_prefix}${cluster}_tielo_0/L_LO
  set net [$block findNet $tie]
  if {$net eq "NULL"} {
    miss tie "$tie is missing"
    continue
  }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    pin_name $iterm
  }]
  if {$drivers ne [list $driver]} {
    miss tie "$tie is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not by $driver"
  }
  foreach bterm [$net getBTerms] {
    miss tie "$tie reaches port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [pin_name $iterm]
    if {![dict exists $tie_inputs $cluster $pin]} {
      miss tie "$tie reaches $pin, which is no spare input of cluster $cluster"
    }
  }
}

# UNPLANNED SPARES
set spares 0
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string equal -length [string length $spare_prefix] $name $spare_prefix]} {
    incr spares
    if {[dict exists $planned $name]} continue
    set rest [string range $name [string length $spare_prefix] end]
    if {[$master getName] eq $spare_flop && [regexp {^([0-9]+)_} $rest -> cluster]
        && [dict exists $clusters $cluster] && [lindex [dict get $clusters $cluster] 2] eq "-"} {
      miss flop "$name is a flop in cluster $cluster, which has no leaf in the plan"
    } else {
      miss unplanned "$name is not in the plan"
    }
    continue
  }
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  lappend logic $inst
}

# REACH
set points [lmap {cluster entry} $clusters {lrange $entry 0 1}]
set farthest 0.0
set far {}
foreach inst $logic {
  lassign [centre $inst] x y
  set nearest Inf
  foreach point $points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
  }
  if {$nearest > $spare_reach} {
    lappend far [list [$inst getName] $nearest]
  }
}
foreach entry [lsort -real -decreasing -index 1 $far] {
  miss reach [format "%s lies %.1f um from the nearest cluster point" {*}$entry]
}

# VERDICT
set labels {
  missing "spares missing" master "spares of another master" place "spares away from their cluster point"
  input "spare inputs off the tie net" tie "tie net faults" output "spare outputs that reach a pin"
  clock "flop clocks off their leaf" flop "flops in clusters without a leaf" unplanned "spares not in the plan"
  reach "logic cells out of reach"
}
if {[llength $misses]} {
  foreach entry [lrange $misses 0 9] {
    puts "  [lindex $entry 1]"
  }
  set counts {}
  foreach entry $misses {
    dict incr counts [lindex $entry 0]
  }
  set summary [lmap {kind label} $labels {
    if {![dict exists $counts $kind]} continue
    string cat [dict get $counts $kind] " " $label
  }]
  set first [lmap entry [lrange $misses 0 2] {lindex $entry 1}]
  set count [expr {[llength $misses] == 1 ? "1 miss" : "[llength $misses] misses"}]
  fail [format "%s in %s (%s), first: %s" $count $db_file [join $summary {, }] [join $first {; }]]
}
set bare [llength [lsearch -all -index 2 -exact [dict values $clusters] -]]
puts [format "PASS spares: %d clusters, %d spares, %d flops, %d clusters without a flop,\
  every logic cell within %.1f um of a cluster point (reach %.1f um) in %s" [dict size $clusters] $spares $flops \
  $bare $farthest $spare_reach $db_file]
