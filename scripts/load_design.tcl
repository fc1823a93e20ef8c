# DESIGN LOADING
# A file ending in .odb is read as a database. Any other is a flat Verilog netlist, linked against the
# LEFs in CHECK_LEFS so that the same database queries serve both.
proc load_design {file} {
  if {![file readable $file]} {
    error "$file is missing"
  }
  if {[info exists ::env(CHECK_LIBS)]} {
    foreach lib $::env(CHECK_LIBS) {
      if {![file readable $lib]} {
        error "Liberty file $lib is missing"
      }
      read_liberty $lib
    }
  }
  if {[file extension $file] eq ".odb"} {
    read_db $file
    return
  }
  if {![info exists ::env(CHECK_LEFS)] || ![llength $::env(CHECK_LEFS)]} {
    error "CHECK_LEFS is empty, so the netlist cannot be linked"
  }
  foreach lef $::env(CHECK_LEFS) {
    if {![file readable $lef]} {
      error "LEF $lef is missing"
    }
    read_lef $lef
  }
  read_verilog $file
  link_design nsg
}

# NETLIST TRACING
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# The one output pin on a net, or NULL for a net driven from a port or from nothing.
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] > 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  return [expr {[llength $drivers] ? [lindex $drivers 0] : "NULL"}]
}

proc input_pin {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}
