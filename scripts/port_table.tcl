# PORT TABLE
# Rows of "port NAME CHECK SLACK" and a last line "end", as the timing sessions write them. A missing or
# broken table calls the caller's fail.
proc read_table {file} {
  if {![file readable $file]} {
    set log [file rootname $file].log
    set last ""
    if {[file readable $log]} {
      set channel [open $log]
      set last [lindex [split [string trim [read $channel]] \n] end]
      close $channel
    }
    fail "$file is missing, so its session did not finish ($log: $last)"
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    fail "$file has no end line"
  }
  set rows {}
  foreach line [lrange $lines 0 end-1] {
    if {[llength $line] != 4 || [lindex $line 0] ne "port" ||
        !([string is double -strict [lindex $line 3]] || [lindex $line 3] eq "none")} {
      fail "$file: unreadable line: $line"
    }
    dict set rows "[lindex $line 1] [lindex $line 2]" [lindex $line 3]
  }
  return $rows
}
