# registers that a BUFx4 drives within the leaves' slew (12 fF at 0.7 fF each)
set ::balance_light_loads 17

# moves on the drivers above the leaves, which only the four-lane derivative's tree uses
set ::balance_upper 0

# the clock plan's units: each lane and each bank counts as one, the rest by top-level instance, and
# each group of spare flops as one of its own, since the groups lie far apart along the strip
proc clock_unit {name} {
  if {![regexp {^(u_corr\.g_lane\\?\[[0-9]+\\?\]|u_refbuf\.g_bank\\?\[[0-9]+\\?\]|u_[a-z0-9_]+|spare_[a-z0-9]+)} $name -> unit]} {
    set unit top
  }
  return [string map {\\ {}} $unit]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}

# first net above the buffers, the clock root or a gate's output
proc clock_root {net} {
  while {[is_clock_buffer [clock_driver $net]]} {
    set net [[[clock_driver $net] findITerm A] getNet]
  }
  return $net
}

# register and memory clock pins with their units, and the port registers
proc collect_sinks {} {
  set ::balance_sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    lappend ::balance_sinks $pin [clock_unit [get_full_name [$pin instance]]]
  }

  set ports [dict create]
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set ports [get_full_name [$pin instance]] 1
      }
    }
  }
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        dict set ports [get_full_name [$pin instance]] 1
      }
    }
  }
  set ::balance_ports {}
  foreach {pin unit} $::balance_sinks {
    if {[dict exists $ports [get_full_name [$pin instance]]]} {
      lappend ::balance_ports $pin
    }
  }
}

# late arrival at a clock pin, or nothing where no clock reaches it yet
proc clock_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e6} {
    return ""
  }
  return $time
}

# what the tree owes the plan, in ps: each unit's spread over the goal, port registers more than
# the port goal from the mean, and insertion over its ceiling; a small share of each pin's distance
# outside its unit's window breaks ties where several nets hold a unit's earliest or latest arrival
proc balance_cost {} {
  estimate_parasitics $::balance_parasitics
  set times [dict create]
  set sum 0.0
  set count 0
  set latest 0.0
  set ::balance_arrival [dict create]
  foreach {pin unit} $::balance_sinks {
    set time [clock_arrival $pin]
    if {$time eq ""} {
      continue
    }
    dict lappend times $unit $time
    dict set ::balance_arrival $pin $time
    set sum [expr {$sum + $time}]
    incr count
    set latest [expr {max($latest, $time)}]
  }

  set cost 0.0
  set ::balance_windows [dict create]
  dict for {unit list} $times {
    set sorted [lsort -real $list]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
    set excess [expr {$high - $low - $::balance_goal}]
    if {$excess > 0} {
      set cost [expr {$cost + $excess}]
    }
    set window_low [expr {$middle - $::balance_goal / 2.0}]
    set window_high [expr {$middle + $::balance_goal / 2.0}]
    dict set ::balance_windows $unit [list $excess $window_low $window_high]
    foreach time $list {
      set cost [expr {$cost + 0.01 * (max(0.0, $window_low - $time) + max(0.0, $time - $window_high))}]
    }
  }

  set mean [expr {$sum / max(1, $count)}]
  foreach pin $::balance_ports {
    if {[dict exists $::balance_arrival $pin]} {
      set cost [expr {$cost + max(0.0, abs([dict get $::balance_arrival $pin] - $mean) - $::balance_port_goal)}]
    }
  }
  return [expr {$cost + 10.0 * max(0.0, $latest - $::balance_ceiling)}]
}

proc unit_spreads {} {
  set low [dict create]
  set high [dict create]
  foreach {pin unit} $::balance_sinks {
    set time [clock_arrival $pin]
    if {$time eq ""} {
      continue
    }
    dict set low $unit [expr {[dict exists $low $unit] ? min([dict get $low $unit], $time) : $time}]
    dict set high $unit [expr {[dict exists $high $unit] ? max([dict get $high $unit], $time) : $time}]
  }
  set lines {}
  dict for {unit time} $low {
    lappend lines [format "%s %.1f" $unit [expr {[dict get $high $unit] - $time}]]
  }
  return [join $lines ", "]
}

# moves on the tree; each returns what its undo needs

proc move_insert {net master location} {
  set block [ord::get_db_block]
  set index [incr ::balance_index]

  # the clock stage's trials can count past the index that the route stage starts from, so a name
  # that its buffers hold is skipped
  while {[$block findInst clkbuf_balance_$index] ne "NULL" || [$block findNet clknet_balance_$index] ne "NULL"} {
    set index [incr ::balance_index]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_balance_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_balance_$index]
  $output setSigType CLOCK
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return [list insert $buffer $output $net $loads]
}

proc move_swap {inst master} {
  set old [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $master]
  return [list swap $inst $old]
}

proc move_feed {inst net} {
  set input [$inst findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  return [list feed $inst $old]
}

proc undo_move {undo} {
  switch [lindex $undo 0] {
    insert {
      lassign $undo kind buffer output net loads
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    swap {
      lassign $undo kind inst master
      $inst swapMaster $master
    }
    feed {
      lassign $undo kind inst net
      move_feed $inst $net
    }
  }
}

# moves that would bring an early or late clock net toward its unit
proc candidate_moves {net early} {
  set moves {}
  set driver [clock_driver $net]
  # no BUFx2, which could leave a leaf of the slower tree over the clock slew limit, and a BUFx4 only
  # on a net of that many registers, since one on 38 registers put their slew at 61 ps at TT (run 26)
  set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > $::balance_light_loads} {
    set sizes [lrange $sizes 1 end]
  }
  if {[is_clock_buffer $driver]} {
    foreach master $sizes {
      if {$master ne [[$driver getMaster] getName]} {
        lappend moves [list move_swap $driver $master]
      }
    }
  }

  # the driver one level up, whose size sets the delay of every leaf of a large gate's branch
  if {$::balance_upper && [is_clock_buffer $driver]} {
    set upper [clock_driver [[$driver findITerm A] getNet]]
    if {[is_clock_buffer $upper]} {
      foreach master [lrange $sizes 1 end] {
        if {$master ne [[$upper getMaster] getName]} {
          lappend moves [list move_swap $upper $master]
        }
      }
    }
  }

  if {$early} {
    # a buffer among the loads delays them all by about its own delay; it stands at their clock
    # pins, since a memory's origin lies far from its clock pin
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found lx ly
        incr x $lx
        incr y $ly
        incr count
      }
    }
    if {$count > 0} {
      foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
        lappend moves [list move_insert $net $master [list [expr {$x / $count}] [expr {$y / $count}]]]
      }
    }
  } elseif {[is_clock_buffer $driver]} {
    # a late buffer takes its clock from a nearby net of the same branch that lies nearer the root
    set input [[$driver findITerm A] getNet]
    set root [clock_root $input]
    lassign [$driver getLocation] dx dy
    set feeds {}
    foreach other [[ord::get_db_block] getInsts] {
      if {$other eq $driver || ![is_clock_buffer $other] || ![string match clk* [$other getName]]} {
        continue
      }
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $dx) + abs($oy - $dy)}]
      if {$distance > 60000} {
        continue
      }
      set feed [[$other findITerm Y] getNet]
      if {$feed eq $input || [clock_root $feed] ne $root || [below $feed $driver]} {
        continue
      }
      lappend feeds [list $distance $feed]
    }
    foreach feed [lrange [lsort -integer -index 0 $feeds] 0 5] {
      lappend moves [list move_feed $driver [lindex $feed 1]]
    }
  }
  return $moves
}

# whether a net lies in the fan-out of a clock buffer
proc below {net inst} {
  while {[is_clock_buffer [clock_driver $net]]} {
    if {[clock_driver $net] eq $inst} {
      return 1
    }
    set net [[[clock_driver $net] findITerm A] getNet]
  }
  return 0
}

# nets that hold the early and the late ends of a unit, earliest and latest first
proc end_nets {unit window_low window_high} {
  set early {}
  set late {}
  foreach {pin name} $::balance_sinks {
    if {$name ne $unit || ![dict exists $::balance_arrival $pin]} {
      continue
    }
    set time [dict get $::balance_arrival $pin]
    if {$time < $window_low} {
      lappend early [list $time $pin]
    } elseif {$time > $window_high} {
      lappend late [list $time $pin]
    }
  }
  set nets {}
  foreach {list side} [list [lsort -real -index 0 $early] 1 [lsort -real -decreasing -index 0 $late] 0] {
    set seen {}
    foreach entry $list {
      set net [[sta::sta_to_db_pin [lindex $entry 1]] getNet]
      if {[lsearch -exact $seen $net] < 0} {
        lappend seen $net
        lappend nets $net $side
      }
      if {[llength $seen] == 2} {
        break
      }
    }
  }
  return $nets
}

# greedy: try the moves on the end nets of the two worst units, keep the best, until none helps
proc balance_tree {rounds} {
  set cost [balance_cost]
  puts [format "clock balance: start, %.1f ps over the goals; %s" $cost [unit_spreads]]
  for {set round 0} {$round < $rounds} {incr round} {
    set units {}
    dict for {unit window} $::balance_windows {
      if {[lindex $window 0] > 0} {
        lappend units [concat [list $unit] $window]
      }
    }
    set units [lrange [lsort -real -decreasing -index 1 $units] 0 1]
    if {[llength $units] == 0} {
      break
    }

    set best ""
    set best_cost $cost
    foreach entry $units {
      lassign $entry unit excess window_low window_high
      foreach {net early} [end_nets $unit $window_low $window_high] {
        foreach move [candidate_moves $net $early] {
          set undo [{*}$move]
          set trial [balance_cost]
          undo_move $undo
          if {$trial < $best_cost - 0.05} {
            set best $move
            set best_cost $trial
          }
        }
      }
    }
    if {$best eq ""} {
      puts "clock balance: no move helps [join [lmap entry $units {lindex $entry 0}] {, }]"
      break
    }
    {*}$best
    set cost [balance_cost]
    set what [lindex $best 2]
    catch {set what [$what getName]}
    puts [format "clock balance: %s %s %s, %.1f ps over the goals" [lindex $best 0] [[lindex $best 1] getName] $what $cost]
  }
  set cost [balance_cost]
  puts [format "clock balance: end, %.1f ps over the goals; %s" $cost [unit_spreads]]
}

# a memory's clock buffer: the feed net of the ungated tree, place and size that suit its unit best
proc hang_memory {pin original} {
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found x y
  set feeds {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_memory* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    set net [[$inst findITerm Y] getNet]
    if {$distance < 80000 && [clock_root $net] eq $original} {
      lappend feeds [list $distance $inst $net]
    }
  }
  set feeds [lrange [lsort -integer -index 0 $feeds] 0 11]
  if {[llength $feeds] == 0} {
    error "cts: no buffer of the register tree near [[$pin getInst] getName]"
  }

  set name [[$pin getInst] getName]
  set number [incr ::memory_index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_memory_$number]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$number]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set best ""
  set best_cost 1e9
  foreach feed $feeds {
    lassign $feed distance driver feed_net
    lassign [$driver getLocation] dx dy
    [$buffer findITerm A] connect $feed_net
    foreach share {0.33 0.67 0.9} {
      $buffer setLocation [expr {round($dx + $share * ($x - $dx))}] [expr {round($dy + $share * ($y - $dy))}]
      foreach master {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        lassign [balance_cost] cost
        if {$cost < $best_cost - 0.01} {
          set best_cost $cost
          set best [list $feed_net [$buffer getLocation] $master]
        }
      }
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best feed_net location master
  [$buffer findITerm A] connect $feed_net
  $buffer setLocation {*}$location
  $buffer swapMaster [[ord::get_db] findMaster $master]
  puts [format "cts: %s clocked by %s (%s) from %s, %.1f ps over the goals" $name [$buffer getName] $master [$feed_net getName] $best_cost]
}
