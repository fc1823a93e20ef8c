set formal_dir [file dirname [file normalize [info script]]]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set sram_lib $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set defines {-D SYNTHESIS}
foreach define $::env(MUTANT_DEFINES) {
  lappend defines -D $define
}

# ONE COPY OF THE BLOCK
# The macros stay as cells until the copy is flat, then expose turns each
# macro pin into a port, so the miter shares their outputs and compares
# their inputs.
proc read_copy {rtl_dir name} {
  global formal_dir sram_lib defines
  foreach macro {256x64 256x32 256x48 1024x32 1024x16} {
    yosys read_liberty -lib $sram_lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
  }
  set files [list $formal_dir/clock_gate_cell.sv]
  foreach line [split [string trim [read [open $rtl_dir/files.f]]] "\n"] {
    lappend files $rtl_dir/[file tail $line]
  }
  set unit_defines $defines
  if {$::env(MUTANT_UNIT) in {cdc cdc_held cdc_rated}} {
    set top nsg_cdc_probe
    if {$::env(MUTANT_UNIT) in {cdc_held cdc_rated}} {
      lappend unit_defines -D MUTANT_HELD_RESETS
    }
    if {$::env(MUTANT_UNIT) eq "cdc_rated"} {
      lappend unit_defines -D MUTANT_RATED_CLOCKS
    }
    yosys read_verilog -formal $formal_dir/mutant_bench.v
    if {$::env(MUTANT_UNIT) eq "cdc_rated"} {
      yosys read_verilog -formal $formal_dir/mutant_clocks.v
    }
    yosys read_slang {*}$unit_defines --threads 1 --compat=vcs --ignore-assertions --top $top {*}$files $formal_dir/cdc_probe.sv
  } else {
    set top nsg_mutant_bench
    yosys read_slang {*}$defines --threads 1 --compat=vcs --ignore-assertions --top nsg {*}$files
    yosys read_verilog -formal $formal_dir/mutant_bench.v
  }
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys opt_clean
  if {$top eq "nsg_mutant_bench"} {
    yosys expose -evert $top/t:RM_IHPSG13_*
  }
  yosys rename $top $name
  yosys design -stash $name
}

read_copy $::env(MUTANT_GOLD) gold
read_copy $::env(MUTANT_GATE) gate

# MITER
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys memory_map
yosys opt -keepdc

# GLOBAL CLOCK
# Both clocks, every gated clock and the resets are sampled on one global
# step, so the proof covers every order of clk_smp and clk_fab edges.
yosys clk2fflogic

# Out-of-range selects in the RTL, and the don't-care bits that techmap
# leaves in the multipliers, read as zero in both copies.
yosys setundef -zero
yosys opt -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys setundef -zero
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -ascii -zinit -vmap $::env(MUTANT_AIGER).map $::env(MUTANT_AIGER)
