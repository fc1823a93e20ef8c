proc fail {message} {
  puts "FAIL outline: $message"
  exit 1
}

set db_file $::env(CHECK_FLOORPLAN_DB)
if {![file readable $db_file]} {
  fail "floorplan database $db_file is missing"
}
if {[catch {read_db $db_file} message]} {
  fail "$db_file: $message"
}
set block [ord::get_db_block]
set utilization_target $::env(CHECK_UTILIZATION)
set utilization_tolerance $::env(CHECK_UTILIZATION_TOLERANCE)   ;# in points
set aspect_target $::env(CHECK_ASPECT)
set aspect_tolerance $::env(CHECK_ASPECT_TOLERANCE)             ;# relative

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
if {$width <= 0 || $height <= 0} {
  fail "$db_file has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set aspect [expr {$width / $height}]

# VERDICT
set misses {}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend misses "utilization off by more than $utilization_tolerance points"
}
if {abs($aspect / $aspect_target - 1.0) > $aspect_tolerance} {
  lappend misses "aspect off by more than [expr {100 * $aspect_tolerance}]%"
}
set line [format "utilization %.2f%% (target %.1f%%) and aspect %.4f (target %.2f) on a %.2f x %.2f um core,\
  %.4f mm2 of cells and %.4f mm2 of macros" $utilization $utilization_target $aspect $aspect_target $width $height \
  [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]
if {[llength $misses]} {
  fail "$line: [join $misses {, }]"
}
puts "PASS outline: $line"
