source scripts/load_design.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set fault $::env(CASE_FAULT)

proc tie {name master pin} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_cell]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $pin] connect $net
  return $net
}

# The flop that many flops back from scan_out[chain], following SCD, or nothing past the chain's start.
proc chain_flop {chain count} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set seen 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_flop $inst]} {
      set net [[input_pin $inst] getNet]
      continue
    }
    incr seen
    if {$seen == $count} {
      return $inst
    }
    set net [[$inst findITerm SCD] getNet]
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  puts "case: [$inst getName] $pin now on [$net getName]"
}

switch $fault {
  chain_cut {
    # Chain 3 is cut at its 100th flop from the end, whose SCD is tied low.
    reconnect [chain_flop 3 100] SCD [tie case_scd_low sg13g2_tielo L_LO]
  }
  scan_enable_lost {
    # One flop of chain 5 loses scan_en, so it takes D while the chain shifts.
    reconnect [chain_flop 5 50] SCE [tie case_sce_low sg13g2_tielo L_LO]
  }
  flop_off_chain {
    # Chain 4 bypasses its 60th flop from the end, which keeps its clock, reset and loads. The chain still
    # shifts, one flop shorter, so only the search for flops outside every chain can catch it.
    set skipped [chain_flop 4 60]
    reconnect [chain_flop 4 59] SCD [[$skipped findITerm SCD] getNet]
    puts "case: [$skipped getName] is off chain 4"
  }
  unreset_output {
    # The flop behind dac_data0[0] loses its reset.
    set net [[$block findBTerm "dac_data0\[0\]"] getNet]
    set inst [[net_driver $net] getInst]
    while {![is_flop $inst]} {
      set inst [[net_driver [[input_pin $inst] getNet]] getInst]
    }
    reconnect $inst RESET_B [tie case_reset_high sg13g2_tiehi L_HI]
  }
  skewed_clocks {
    # Not a fault: every other flop of chain 2 is clocked through four more buffers, as a clock tree would
    # leave neighbours. A zero-delay simulation must still shift and reset correctly.
    set buffer [[ord::get_db] findMaster sg13g2_buf_1]
    for {set position 2} {[set inst [chain_flop 2 $position]] ne ""} {incr position 2} {
      set net [[$inst findITerm CLK] getNet]
      for {set stage 0} {$stage < 4} {incr stage} {
        set cell [odb::dbInst_create $block $buffer case_clock_buffer_${position}_$stage]
        set next [odb::dbNet_create $block case_clock_net_${position}_$stage]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $next
        set net $next
      }
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
    }
    puts "case: every other flop of chain 2 clocked through four more buffers"
  }
  gates_replaced {
    # Every gated flop is clocked from the root and holds its value through a mux on D, whose select is the
    # AND of the enables of the gates it sat behind. In functional mode the design behaves as before, but
    # idle no longer stops any clock.
    set mux [[ord::get_db] findMaster sg13g2_mux2_1]
    set and [[ord::get_db] findMaster sg13g2_and2_1]
    set count 0
    foreach inst [$block getInsts] {
      if {![is_flop $inst]} continue
      set net [[$inst findITerm CLK] getNet]
      set enables {}
      while {![llength [$net getBTerms]]} {
        set driver [[net_driver $net] getInst]
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
          lappend enables [[$driver findITerm GATE] getNet]
          set net [[$driver findITerm CLK] getNet]
        } else {
          set net [[input_pin $driver] getNet]
        }
      }
      if {![llength $enables]} continue
      set select [lindex $enables 0]
      foreach enable [lrange $enables 1 end] {
        set gate [odb::dbInst_create $block $and case_and_$count]
        set both [odb::dbNet_create $block case_both_$count]
        [$gate findITerm A] connect $select
        [$gate findITerm B] connect $enable
        [$gate findITerm X] connect $both
        set select $both
      }
      if {[[$inst findITerm Q] getNet] eq "NULL"} {
        [$inst findITerm Q] connect [odb::dbNet_create $block case_q_$count]
      }
      set hold [odb::dbInst_create $block $mux case_hold_$count]
      set held [odb::dbNet_create $block case_held_$count]
      [$hold findITerm A0] connect [[$inst findITerm Q] getNet]
      [$hold findITerm A1] connect [[$inst findITerm D] getNet]
      [$hold findITerm S] connect $select
      [$hold findITerm X] connect $held
      [$inst findITerm D] disconnect
      [$inst findITerm D] connect $held
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
      incr count
    }
    puts "case: $count flops taken off their clock gates"
  }
  default {
    error "unknown fault $fault"
  }
}
write_verilog $::env(CASE_OUT)
