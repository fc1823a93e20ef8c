lassign $argv aag_path map_path out_path
set own {}
set zero {}
foreach argument [lrange $argv 3 end] {
  lassign [split $argument :] kind register
  lappend $kind $register
}

# POWER-UP INPUTS BY REGISTER
# write_aiger -zinit gives every register without an initial value its own
# input for its power-up value. The gate copy's register reads the gold
# copy's input instead, so both copies power up in the same free state. An
# own: register (u_cdc.config_arm, say) keeps its own free value in the gate,
# and a zero: register powers up at zero in both copies.
set map [open $map_path]
set input_of [dict create]
set gate_inputs {}
while {[gets $map line] >= 0} {
  if {![regexp {^init ([0-9]+) ([0-9]+) (.*)$} $line -> index bit name]} {
    continue
  }
  if {![regexp {\$\\(gold|gate)\.(.*)#sampled\$[0-9]+$} $name -> copy register]} {
    puts stderr "share_power_up: register without a name: $name"
    exit 1
  }
  dict set input_of $copy $register $bit $index
  if {$copy eq "gate"} {
    lappend gate_inputs [list $register $bit $index]
  }
}
close $map

# AIGER INPUT LITERALS
set in [open $aag_path]
gets $in header
lassign [concat $header 0 0] magic max_var inputs latches outputs ands bad constraints
set lines [split [read $in] "\n"]
close $in
set input_literal [lrange $lines 0 [expr {$inputs - 1}]]

set shared 0
set kept 0
set zeroed 0
set replace [dict create]
foreach entry $gate_inputs {
  lassign $entry register bit index
  if {$register in $zero} {
    foreach copy {gold gate} {
      set zero_index [dict get $input_of $copy $register $bit]
      dict set replace [expr {[lindex $input_literal $zero_index] >> 1}] 0
    }
    incr zeroed
    continue
  }
  if {$register in $own} {
    incr kept
    continue
  }
  if {![dict exists $input_of gold $register $bit]} {
    puts stderr "share_power_up: $register bit $bit has no partner in the gold copy"
    exit 1
  }
  set gold_index [dict get $input_of gold $register $bit]
  dict set replace [expr {[lindex $input_literal $index] >> 1}] [lindex $input_literal $gold_index]
  incr shared
}
foreach register [concat $own $zero] {
  if {![dict exists $input_of gate $register]} {
    puts stderr "share_power_up: $register has no power-up input in the gate copy"
    exit 1
  }
}

# REWRITE
# yosys numbers the ASCII file as the binary format needs it, so the gates
# can be written as deltas without renumbering. Inputs keep their place, and
# the gate's own power-up inputs are left unread.
proc map_literal {literal} {
  upvar replace replace
  set variable [expr {$literal >> 1}]
  if {[dict exists $replace $variable]} {
    return [expr {[dict get $replace $variable] ^ ($literal & 1)}]
  }
  return $literal
}

proc encode {value} {
  set bytes ""
  while {$value >= 0x80} {
    append bytes [binary format c [expr {($value & 0x7f) | 0x80}]]
    set value [expr {$value >> 7}]
  }
  append bytes [binary format c $value]
  return $bytes
}

set out [open $out_path w]
fconfigure $out -translation binary
puts -nonewline $out "aig [lrange $header 1 end]\n"
set row $inputs
foreach line [lrange $lines $row [expr {$row + $latches - 1}]] {
  set fields [lassign $line current next]
  puts -nonewline $out "[concat [map_literal $next] $fields]\n"
}
incr row $latches
foreach line [lrange $lines $row [expr {$row + $outputs + $bad + $constraints - 1}]] {
  puts -nonewline $out "[map_literal $line]\n"
}
incr row [expr {$outputs + $bad + $constraints}]
set expected [expr {2 * ($inputs + $latches + 1)}]
foreach line [lrange $lines $row [expr {$row + $ands - 1}]] {
  lassign $line result left right
  if {$result != $expected} {
    puts stderr "share_power_up: gate $result is out of order"
    exit 1
  }
  set left [map_literal $left]
  set right [map_literal $right]
  if {$left < $right} {
    lassign [list $right $left] left right
  }
  puts -nonewline $out [encode [expr {$result - $left}]][encode [expr {$left - $right}]]
  incr expected 2
}
close $out

puts "share_power_up: $shared power-up bits shared, $kept kept apart, $zeroed at zero"
if {[llength $own] > 0 && $kept == 0} {
  puts stderr "share_power_up: no register of '$own' was kept apart"
  exit 1
}
