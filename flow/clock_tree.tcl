# the planned levels below the trunk: every register hangs on a leaf, every leaf on a driver of its
# gate, every gate on a tap, and every branch from a gate to its registers takes one delay
set leaf_load 28.0
set leaf_span 35.0
set light_load 12.0
set leaf_slew 55.0
set driver_slew 60.0
set driver_leaves 8
set pad_delay 20.0
set flop_load 0.70
set tap_load 58.0
set tap_span 80.0
set tap_sink_load 3.8
set stand_in_leaves 4

# clock pins of a net's loads as {iterm x y}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc sinks_centre {sinks} {
  set count [llength $sinks]
  set x [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]
  set y [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]
  return [list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]]
}

# halves along the longer side of the box until each part is one of the count and within the span
proc split_sinks {sinks count span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ($count <= 1 && $width + $height <= $span)} {
    return [list $sinks]
  }
  set count [expr {max(2, $count)}]
  set first [expr {$count / 2}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut [expr {max(1, round(double([llength $sinks]) * $first / $count))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first $span] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $first}] $span]]
}

proc plan_buffer {master input loads location} {
  set block [ord::get_db_block]
  set index [incr ::plan_index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_plan_$index]
  set output [odb::dbNet_create $block clknet_plan_$index]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lappend ::plan_buffers $buffer
  return $output
}

proc sinks_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# the fewest equal parts, at least the count, of which each lies within the span; halving only the
# parts over the span left leaves of 2 to 40 registers behind one gate
proc split_even {sinks count span} {
  for {set parts [expr {max(1, $count)}]} {$parts < [llength $sinks]} {incr parts} {
    set groups [split_sinks $sinks $parts 1e12]
    if {[tcl::mathfunc::max {*}[lmap group $groups {sinks_span $group}]] <= $span} {
      return $groups
    }
  }
  return [lmap sink $sinks {list $sink}]
}

# a leaf on each cluster, and a driver beside the gate for each group of leaves; the sizes are set
# later by branch delay
proc plan_domain {net sinks} {
  set count [expr {int(ceil([llength $sinks] * $::flop_load / $::leaf_load))}]
  set clusters [split_even $sinks $count [expr {$::leaf_span * $::dbu}]]
  set centres [lmap cluster $clusters {concat [list $cluster] [sinks_centre $cluster]}]
  set groups [split_sinks $centres [expr {int(ceil(double([llength $clusters]) / $::driver_leaves))}] 1e12]
  set location [sinks_centre $sinks]
  foreach group $groups {
    set feed [plan_buffer BUFx4_ASAP7_75t_L $net {} $location]
    lappend ::plan_drivers [lindex $::plan_buffers end]
    foreach centre $group {
      set cluster [lindex $centre 0]
      set leaf [expr {[llength $cluster] * $::flop_load <= $::light_load ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
      plan_buffer $leaf $feed [lmap sink $cluster {lindex $sink 0}] [sinks_centre $cluster]
      lappend ::plan_leaves [lindex $::plan_buffers end]
    }
  }
  return [llength $clusters]
}

proc clock_input_pin {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output_pin {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the gate or stand-in above a planned buffer
proc branch_root {inst} {
  while {![dict exists $::plan_roots $inst]} {
    set inst [clock_driver [[clock_input_pin $inst] getNet]]
  }
  return $inst
}

# clock pins of the registers below a net, through buffers and gates
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      lappend pins {*}[register_pins [[clock_output_pin $inst] getNet]]
    } else {
      lappend pins [pin_name $iterm]
    }
  }
  return $pins
}

# the delay to the mean arrival at a cell's registers from its own clock input, from its gate's
# or from the clock pin, and the worst slew at the cell's own loads
proc branch_delay {inst from} {
  switch $from {
    own {set start [get_property [get_pins [pin_name [clock_input_pin $inst]]] arrival_max_rise]}
    gate {set start [get_property [get_pins [pin_name [clock_input_pin [branch_root $inst]]]] arrival_max_rise]}
    pin {set start 0.0}
  }
  set net [[clock_output_pin $inst] getNet]
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [pin_name $iterm]] slew_max_rise])}]
    }
  }
  set pins [register_pins $net]
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [list [expr {$sum / [llength $pins] - $start}] $slew]
}

# each buffer of a level takes the size that brings it nearest the level's aim within the slew
# limit, each size tried on one buffer at a time; the aim is the slowest one whose worst miss lies
# within a picosecond of the least worst miss
proc size_level {buffers masters from slew_limit} {
  estimate_parasitics -placement
  set choices [dict create]
  foreach buffer $buffers {
    set original [$buffer getMaster]
    set within {}
    set largest {}
    foreach master $masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      lassign [branch_delay $buffer $from] delay slew
      if {$slew <= $slew_limit} {
        lappend within $master $delay
      }
      set largest [list $master $delay]
    }
    $buffer swapMaster $original
    dict set choices $buffer [expr {[llength $within] ? $within : $largest}]
  }

  set delays [concat {*}[lmap {buffer within} $choices {dict values $within}]]
  set misses {}
  for {set aim [tcl::mathfunc::min {*}$delays]} {$aim <= [tcl::mathfunc::max {*}$delays]} {set aim [expr {$aim + 0.5}]} {
    set miss 0.0
    dict for {buffer within} $choices {
      set miss [expr {max($miss, [tcl::mathfunc::min {*}[lmap delay [dict values $within] {expr {abs($delay - $aim)}}]])}]
    }
    lappend misses $aim $miss
  }
  set least [tcl::mathfunc::min {*}[dict values $misses]]
  foreach {aim miss} $misses {
    if {$miss <= $least + 1.0} {
      set level_aim $aim
      set level_miss $miss
    }
  }

  dict for {buffer within} $choices {
    set nearest 1e9
    foreach {master delay} $within {
      if {abs($delay - $level_aim) < $nearest} {
        set nearest [expr {abs($delay - $level_aim)}]
        set chosen $master
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
  }
  estimate_parasitics -placement
  return [list $level_aim $level_miss]
}
