source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# setup at SS keeps 20 ps and hold at FF the flow's 10 ps, or each what the base already had
set setup_margin 20
set hold_margin 10

# the memories' pins carry no slew limit, so no swap may slow an edge past the cells' own input limit or past what it was
set slew_limit 320

# parasitics of the routed base come first, since the port budgets count from the clock's mean arrival
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc instance_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

proc output_slew {inst} {
  set slew 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

proc mode_report {mode} {
  puts [format "vt recovery: %s setup %.1f ps, hold %.1f ps, setup tns %.1f ps, hold tns %.1f ps" $mode \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
}

# the shift mode's worst slacks before the ECO
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC)
mode_report "base shift"
set shift_setup_floor [expr {min($setup_margin, [worst_slack -max])}]
set shift_hold_floor [expr {min($hold_margin, [worst_slack -min])}]
read_sdc $::env(SDC)
mode_report "base func"
set func_setup_floor [expr {min($setup_margin, [worst_slack -max])}]
set func_hold_floor [expr {min($hold_margin, [worst_slack -min])}]

# a grade's packet ECO wires the configuration registers that it taps to a spare group up to about
# 60 um away, a load that no metal-only change can offset: on the 1.2 GHz grade it cost 36 ps on the
# gate-enable paths from cfg_write, which this recovery had left at 31 ps, so their paths keep
# ECO_PACKET_MARGIN more than the setup margin
set packet_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress\.cfg_(write|data\\?\[24\\?\]|target\\?\[[0-3]\\?\])\$} [$inst getName]]} {
    lappend packet_cells [get_cells [$inst getName]]
  }
}
if {[llength $packet_cells] != 6} {
  error "vt recovery: [llength $packet_cells] of the packet ECO's six configuration registers found"
}

proc packet_slack {} {
  set paths [find_timing_paths -from $::packet_cells -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set packet_margin [expr {$setup_margin + $::env(ECO_PACKET_MARGIN)}]
set packet_floor [expr {min($packet_margin, [packet_slack])}]
puts [format "vt recovery: base func setup from the packet ECO's registers %.1f ps" [packet_slack]]

# candidates: LVT cells off the clock network; fill and taps stay as they are. SLVT cells stay
# too, because sign-off's frozen check calls each SLVT cell swapped to RVT or LVT removed, although
# only its master changes (run 27), and the 7 SLVT cells of release 1.2 are far below the limit
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L)$} [$master getName] -> stem vt]} {
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  # a cell on a clock net, as driver or as load, would move the clock's arrival
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    continue
  }
  lassign [instance_slacks $inst] setup hold
  lappend candidates [list $inst $stem $vt $setup $hold [output_slew $inst]]
}
puts "vt recovery: [llength $candidates] candidates off the clock network"

# most setup slack first, each swap timed at once against every path through the cell
set swapped [dict create]
set timing_names [dict create]
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
  lassign $candidate inst stem vt setup hold slew
  set original [$inst getMaster]
  set hold_floor [expr {min($hold_margin, $hold)}]
  set slew_ceiling [expr {max($slew_limit, $slew)}]
  foreach target {R} {
    set master [$db findMaster ${stem}$target]
    if {$master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    lassign [instance_slacks $inst] new_setup new_hold
    if {$new_setup >= $setup_margin && $new_hold >= $hold_floor && [output_slew $inst] <= $slew_ceiling} {
      dict set swapped [$inst getName] [list $vt $target $original]
      dict set timing_names [get_full_name [get_cells [$inst getName]]] [$inst getName]
      break
    }
    $inst swapMaster $original
  }
}

# a swap also changes the paths beside it through its load and its edges, and the timer takes the
# slowest edge of all inputs of a cell, so every swap on a path left under a margin, on a net of that
# path or driving another input of its cells, is undone, for setup and then for hold
# the timer and the database escape the brackets of generated names differently, so a swapped
# cell is found by the timer's name of it
proc undo_swaps {paths} {
  global block swapped timing_names undone
  foreach end $paths {
    foreach point [get_property $end points] {
      set pins [list [get_property $point pin]]
      set nets [get_nets -quiet -of_objects [get_property $point pin]]
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
          lappend nets {*}[get_nets -quiet -of_objects $input]
        }
      }
      foreach net $nets {
        set pins [concat $pins [get_pins -quiet -of_objects $net]]
      }
      foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![dict exists $timing_names [get_full_name $cell]]} {
          continue
        }
        set name [dict get $timing_names [get_full_name $cell]]
        if {[dict exists $swapped $name]} {
          [$block findInst $name] swapMaster [lindex [dict get $swapped $name] 2]
          dict unset swapped $name
          incr undone
        }
      }
    }
  }
}

set undone 0
while {[packet_slack] < $packet_floor} {
  set before $undone
  undo_swaps [find_timing_paths -from $packet_cells -path_delay max -slack_max $packet_floor -group_path_count 1000 \
    -endpoint_path_count 1]
  if {$undone == $before} {
    break
  }
}
while {[worst_slack -max] < $setup_margin} {
  set before $undone
  undo_swaps [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
  if {$undone == $before} {
    break
  }
}
while {[worst_slack -min] < $func_hold_floor} {
  set before $undone
  undo_swaps [find_timing_paths -path_delay min -slack_max $func_hold_floor -group_path_count 1000 -endpoint_path_count 1]
  if {$undone == $before} {
    break
  }
}

# edges merge over every input, so a path can still lose a little through cells further back in its
# cone; every swap in the fan-in cone of an end still under the base's slack is then undone
proc undo_cones {delay floor {from {}}} {
  global block swapped timing_names undone
  set options [list -path_delay $delay -slack_max $floor -group_path_count 100 -endpoint_path_count 1]
  if {[llength $from] > 0} {
    lappend options -from $from
  }
  foreach end [find_timing_paths {*}$options] {
    foreach cell [get_fanin -to [get_property $end endpoint] -only_cells] {
      set full [get_full_name $cell]
      if {![dict exists $timing_names $full]} {
        continue
      }
      set name [dict get $timing_names $full]
      if {[dict exists $swapped $name]} {
        [$block findInst $name] swapMaster [lindex [dict get $swapped $name] 2]
        dict unset swapped $name
        incr undone
      }
    }
  }
}

if {[worst_slack -max] < $func_setup_floor} {
  undo_cones max $func_setup_floor
}
if {[worst_slack -min] < $func_hold_floor} {
  undo_cones min $func_hold_floor
}
if {[packet_slack] < $packet_floor} {
  undo_cones max $packet_floor $packet_cells
}
puts "vt recovery: $undone swaps undone on paths under the margin"

set moves [dict create]
dict for {name move} $swapped {
  dict incr moves [join [lrange $move 0 1] " to "]
}
dict for {move count} $moves {
  puts "vt recovery: $move, $count cells"
}
puts "vt recovery: [expr {[llength $candidates] - [dict size $swapped]}] candidates keep their threshold voltage"

# limits of slew, capacitance and fanout, since the higher threshold drives more weakly
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[regexp {VIOLATED} $electrical]} {
  puts $electrical
  error "vt recovery: the swaps break an electrical limit"
}

# the parasitics and constraints are read again, so that the checks below time the whole design anew
# rather than by the increments of the swaps and their undoing
read_spef $::env(ECO_SPEF)
read_sdc $::env(SDC)

mode_report "func"
puts [format "vt recovery: func setup from the packet ECO's registers %.1f ps" [packet_slack]]
if {[worst_slack -max] < $func_setup_floor || [worst_slack -min] < $func_hold_floor || [packet_slack] < $packet_floor} {
  error "vt recovery: the functional mode is under its margins"
}

# the shift mode's constraints replace the functional ones for its check, and then go back
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC)
mode_report "shift"
if {[worst_slack -max] < $shift_setup_floor || [worst_slack -min] < $shift_hold_floor} {
  error "vt recovery: the shift mode is under its margins"
}
read_sdc $::env(SDC)

set results $::env(ECO_RESULTS)
write_db $results/6_final.odb
write_def $results/6_final.def
# the netlist holds logic only, without fill, taps and decap
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $results/6_final.v
