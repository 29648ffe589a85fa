source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# clock wires on M5, whose resistance is well under the platform's average
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the memories leave the clock net for the build, so that they join the register tree after it
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 30

# each memory clock pin hangs on the nearest leaf net of the ungated tree that clocks registers directly
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set root [clock_root $net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net $root [$inst getLocation]
      break
    }
  }
}
foreach {pin original} $memory_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance 1e18
  foreach {net root location} $leaves {
    if {$root ne $original} {
      continue
    }
    lassign $location lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    set best $original
  }
  $pin connect $best
  puts "cts: [[$pin getInst] getName] clocked from [$best getName]"
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_clock_nets

# timing repair, the only step that may use SLVT
unset_dont_use $slvt
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
