source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# clock wires on M5, whose resistance is well under the platform's average, and the layers that
# routing gives the clock, by which the tree builder prices its trunks
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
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

# each memory gets a buffer of its own, a third of the way from the nearest leaf buffer of the ungated
# register tree and fed by the same net; on the leaf net itself, its 25 fF made the memory 50 ps late,
# and a buffer beside the memory put the wire on the shared net and made the leaves under it 20 ps late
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
  if {$best eq ""} {
    error "cts: no leaf of the register tree for [[$pin getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]

  set memory [$pin getInst]
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  lassign [$best getLocation] lx ly
  $buffer setLocation [expr {round($lx + ($x - $lx) / 3.0)}] [expr {round($ly + ($y - $ly) / 3.0)}]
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

# a memory whose buffer hangs far from its leaf comes late, so its buffer moves one level up the tree,
# and two thirds of the way to the memory, where that narrows the spread of its unit's arrivals
proc clock_unit {name} {
  if {![regexp {^(u_corr\.g_lane\\?\[[0-9]+\\?\]|u_refbuf\.g_bank\\?\[[0-9]+\\?\]|u_[a-z0-9_]+)} $name -> unit]} {
    set unit top
  }
  return [string map {\\ {}} $unit]
}

proc memory_arrival {memory} {
  estimate_parasitics -placement
  return [get_property [get_pins [string map {\\ {}} [$memory getName]]/clk] arrival_max_rise]
}

set earliest [dict create]
set latest [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} {
    continue
  }
  set unit [clock_unit [get_full_name [$pin instance]]]
  set time [get_property $pin arrival_max_rise]
  if {![dict exists $earliest $unit] || $time < [dict get $earliest $unit]} {
    dict set earliest $unit $time
  }
  if {![dict exists $latest $unit] || $time > [dict get $latest $unit]} {
    dict set latest $unit $time
  }
}

foreach {pin original} $memory_clocks {
  set memory [$pin getInst]
  set unit [clock_unit [$memory getName]]
  set low [dict get $earliest $unit]
  set high [dict get $latest $unit]
  set buffer [clock_driver [$pin getNet]]
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set driver [clock_driver $feed]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set here [$buffer getLocation]
  lassign [$pin getAvgXY] found x y
  set time [memory_arrival $memory]
  set spread [expr {max($high, $time) - min($low, $time)}]

  $input disconnect
  $input connect [[$driver findITerm A] getNet]
  lassign [$driver getLocation] dx dy
  $buffer setLocation [expr {round($dx + 2 * ($x - $dx) / 3.0)}] [expr {round($dy + 2 * ($y - $dy) / 3.0)}]
  set moved [memory_arrival $memory]
  set moved_spread [expr {max($high, $moved) - min($low, $moved)}]
  if {$moved_spread < $spread} {
    puts [format "cts: %s moves one level up, its unit spreads over %.1f ps, not %.1f" [$memory getName] $moved_spread $spread]
  } else {
    $input disconnect
    $input connect $feed
    $buffer setLocation {*}$here
    puts [format "cts: %s stays, its unit spreads over %.1f ps" [$memory getName] $spread]
  }
}
estimate_parasitics -placement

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
