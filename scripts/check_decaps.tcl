proc fail {message} {
  puts "FAIL decaps: $message"
  exit 1
}

# DECAP LISTS
# Both layouts are read into databases of their own, so that one session compares them.
proc decap_list {path} {
  if {![file readable $path]} {
    fail "database $path is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path: $message"
  }
  set block [[$db getChip] getBlock]
  set units [[$db getTech] getDbUnitsPerMicron]
  set decaps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_decap_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict set decaps [$inst getName] [list [$master getName] [$inst getLocation] $area]
  }
  return $decaps
}

proc total_area {decaps} {
  set area 0.0
  dict for {name entry} $decaps {
    set area [expr {$area + [lindex $entry 2]}]
  }
  return $area
}

set start [decap_list $::env(CHECK_DECAP_START)]
set final [decap_list $::env(CHECK_DECAP_FINAL)]

# The change's stage names every decap whose sites a new cell took, one a line.
set listed $::env(CHECK_DECAP_DISPLACED)
if {![file readable $listed]} {
  fail "list of displaced decaps $listed is missing"
}
set file [open $listed]
set displaced [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

# COMPARISON
set misses {}
foreach name $displaced {
  if {![dict exists $start $name]} {
    lappend misses "$name is named as displaced but is no decap of the start layout"
  } elseif {[dict exists $final $name]} {
    lappend misses "$name is named as displaced but stands in the final layout"
  }
}
dict for {name entry} $start {
  if {$name in $displaced} continue
  if {![dict exists $final $name]} {
    lappend misses "$name ([lindex $entry 0]) is gone and not named as displaced"
  } elseif {[lrange [dict get $final $name] 0 1] ne [lrange $entry 0 1]} {
    lappend misses "$name changed master or place"
  }
}
dict for {name entry} $final {
  if {![dict exists $start $name]} {
    lappend misses "$name is a decap that the start layout does not have"
  }
}

# VERDICT
set line [format "%d decaps of %.0f um2 in the final layout, %d of %.0f um2 at the start, %d displaced by new cells" \
  [dict size $final] [total_area $final] [dict size $start] [total_area $start] [llength $displaced]]
if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "  $miss"
  }
  fail "$line; [llength $misses] misses"
}
puts "PASS decaps: $line"
