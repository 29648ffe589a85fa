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

# each memory gets a buffer of its own beside its clock pin, fed by the net that feeds the nearest leaf
# buffer of the ungated register tree; on the leaf net itself, its 25 fF made the memory 50 ps late
proc clock_root {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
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
      lappend leaves $inst $root [$inst getLocation]
      break
    }
  }
}

set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {pin original} $memory_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance 1e18
  foreach {leaf root location} $leaves {
    if {$root ne $original} {
      continue
    }
    lassign $location lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  set feed [expr {$best eq "" ? $original : [[$best findITerm A] getNet]}]

  set memory [$pin getInst]
  set box [$memory getBBox]
  set outside [expr {4 * $dbu}]
  set bx [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $outside - [$memory_buffer getWidth] : [$box xMax] + $outside}]
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "cts: [$memory getName] clocked by clkbuf_memory_$index from [$feed getName]"
  incr index
}
global_connect

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_clock_nets

# timing repair, the only step that may use SLVT
unset_dont_use $slvt
repair_timing -setup
repair_timing -hold -hold_margin 10

# the shift mode's constraints replace the functional ones for a hold repair of the chains, and then go back
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 10
read_sdc $::env(SDC)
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
