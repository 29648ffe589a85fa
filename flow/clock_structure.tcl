# the 1.2 GHz grade's and the derivative's clock structure, on clock_tree.tcl's and clock_balance.tcl's procedures

set max_leaves 8
# a pad is added at a head while its branch lacks more than this against its unit's longest (ps)
set pad_threshold 8.0
set pad_rounds 12
# pads with their rising delay in place ahead of a gate's clock pin at placement's estimate (ps); the
# delay cells toggle at less than half a BUFx2's energy for their delay, and pads ahead of the gates
# run on every cycle, so BUFx2 pads alone raised the derivative's clock power by 0.47 mW
set pad_masters {BUFx4_ASAP7_75t_L 12.0 BUFx2_ASAP7_75t_L 16.0 HB1xp67_ASAP7_75t_L 24.0 HB2xp67_ASAP7_75t_L 36.0 HB3xp67_ASAP7_75t_L 60.0 \
  HB4xp67_ASAP7_75t_L 76.0}
# a pad may pass its branch's lack by this much (ps)
set pad_overshoot 4.0
# up to three heads within this span (um, half perimeter) on one net share a pad
set pad_span 20.0
set pad_heads 3
# a port register may be moved by padding only while it stays within this of the mean arrival (ps)
set pad_port_limit 30.0
# a unit that holds port registers aims no earlier than this before the mean arrival (ps), so that its
# port registers follow the mean as the pads raise it; 10 ps left the 1.2 GHz grade's flow_tready
# registers early enough to miss the views' input budget by 8.3 ps at SS
set pad_port_aim 0.0

# the x ranges of the memory columns, memories that overlap in x merged into one column
proc memory_columns {} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set columns {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $columns] > 0 && $x0 <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    } else {
      lappend columns [list $x0 $x1]
    }
  }
  return $columns
}

# the side of a point: how many memory columns' centres lie west of it
proc side_of {x} {
  set side 0
  foreach column $::memory_columns {
    if {([lindex $column 0] + [lindex $column 1]) / 2 < $x} {
      incr side
    }
  }
  return $side
}

# sinks {iterm x y} in groups: one a side of every memory column, each within a tap's span
proc side_groups {sinks} {
  set sides [dict create]
  foreach sink $sinks {
    dict lappend sides [side_of [lindex $sink 1]] $sink
  }
  set groups {}
  foreach side [lsort -integer [dict keys $sides]] {
    lappend groups {*}[split_sinks [dict get $sides $side] 1 [expr {$::tap_span * $::dbu}]]
  }
  return $groups
}

# a gate whose registers lie on both sides of a memory, or farther apart than a tap's span, gets a clone
# for each further group, with the gate's clock, enable and test enable; found from the registers'
# positions and the memories' boxes alone
proc clone_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set cloned 0
  foreach gate $gates {
    set groups [side_groups [clock_sinks [[$gate findITerm GCLK] getNet]]]
    if {[llength $groups] <= 1} {
      continue
    }
    incr cloned
    foreach group [lrange $groups 1 end] {
      incr clones
      set clone [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$clones]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block clknet_clone_$clones]
      $output setSigType CLOCK
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $output
      }
      [$clone findITerm GCLK] connect $output
      $clone setLocation {*}[sinks_centre $group]
      $clone setPlacementStatus PLACED
    }
  }
  puts [format "clock structure: %d gates cloned into %d clones by memory side and tap span" $cloned $clones]
  return $clones
}

# as clock_tree.tcl's plan_domain, with the leaves in groups of at most eight, each behind a driver
# at the centre of its registers
proc plan_domain {net sinks} {
  set count [expr {int(ceil([llength $sinks] * $::flop_load / $::leaf_load))}]
  set clusters [split_sinks $sinks $count [expr {$::leaf_span * $::dbu}]]
  set drivers [expr {int(ceil([llength $clusters] / double($::max_leaves)))}]
  if {$drivers <= 1} {
    set groups [list $clusters]
  } else {
    # the clusters split by their centres, as sinks of their own
    set centres {}
    foreach cluster $clusters {
      lappend centres [concat [list $cluster] [sinks_centre $cluster]]
    }
    set groups [lmap part [split_sinks $centres $drivers 1e12] {lmap entry $part {lindex $entry 0}}]
  }
  foreach group $groups {
    if {[llength $group] > $::max_leaves} {
      error "clock structure: a driver of [$net getName] would carry [llength $group] leaves"
    }
    set driver [expr {[llength $group] <= 2 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    set feed [plan_buffer $driver $net {} [sinks_centre [concat {*}$group]]]
    foreach cluster $group {
      set leaf [expr {[llength $cluster] * $::flop_load <= $::light_load ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
      plan_buffer $leaf $feed [lmap sink $cluster {lindex $sink 0}] [sinks_centre $cluster]
    }
  }
  return [llength $clusters]
}

# the ungated registers behind stand-ins, grouped by unit, then by side and span
proc stand_in_groups {registers} {
  set units [dict create]
  foreach sink $registers {
    dict lappend units [clock_unit [[[lindex $sink 0] getInst] getName]] $sink
  }
  set groups {}
  dict for {unit sinks} $units {
    foreach side [side_groups $sinks] {
      set count [expr {int(ceil([llength $side] * $::flop_load / ($::leaf_load * $::stand_in_leaves)))}]
      lappend groups {*}[split_sinks $side $count [expr {$::tap_span * $::dbu}]]
    }
  }
  return $groups
}

# taps on the gates' and stand-ins' clock pins, on each side of the memory columns apart
proc plan_taps {clock} {
  set sides [dict create]
  foreach sink [clock_sinks $clock] {
    dict lappend sides [side_of [lindex $sink 1]] $sink
  }
  set taps {}
  foreach side [lsort -integer [dict keys $sides]] {
    set sinks [dict get $sides $side]
    set count [expr {int(ceil([llength $sinks] * $::tap_sink_load / $::tap_load))}]
    foreach group [split_sinks $sinks $count [expr {$::tap_span * $::dbu}]] {
      lappend taps [plan_buffer BUFx16f_ASAP7_75t_L $clock [lmap sink $group {lindex $sink 0}] [sinks_centre $group]]
    }
  }
  return $taps
}

# the balance pass may feed a buffer from another net only on its own side of the memory columns
rename candidate_moves candidate_moves_any_side
proc candidate_moves {net early} {
  set moves {}
  foreach move [candidate_moves_any_side $net $early] {
    if {[lindex $move 0] eq "move_feed"} {
      set inst [lindex $move 1]
      set source [clock_driver [lindex $move 2]]
      if {$source ne "NULL" && [side_of [lindex [$source getLocation] 0]] != [side_of [lindex [$inst getLocation] 0]]} {
        continue
      }
    }
    lappend moves $move
  }
  return $moves
}

# registers below a branch's head, through buffers and gates, by name without the escapes
proc branch_registers {inst} {
  set registers {}
  set pending [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {[string match BUF* $name]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $name]} {
        lappend pending [[$load findITerm GCLK] getNet]
      } else {
        lappend registers [string map {\\ {}} [$load getName]]
      }
    }
  }
  return $registers
}

# arrival at each register's clock pin by instance name, at placement's estimate
proc register_arrivals {} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach {pin unit} $::balance_sinks {
    set time [clock_arrival $pin]
    if {$time ne ""} {
      dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] $time
    }
  }
  return $arrivals
}

# the worst distance of a port register from the mean arrival
proc port_offset {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst 0.0
  foreach pin $::balance_ports {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[dict exists $arrivals $name]} {
      set worst [expr {max($worst, abs([dict get $arrivals $name] - $mean))}]
    }
  }
  return $worst
}

proc port_spread {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set offsets {}
  foreach pin $::balance_ports {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[dict exists $arrivals $name]} {
      lappend offsets [expr {[dict get $arrivals $name] - $mean}]
    }
  }
  return [format "%d port registers from %+.1f to %+.1f ps about the mean arrival of %.1f ps" [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}

proc head_pin {head} {
  return [$head findITerm [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]]
}

proc pad_master {lack} {
  set master [lindex $::pad_masters 0]
  foreach {cell delay} $::pad_masters {
    if {$delay <= $lack + $::pad_overshoot} {
      set master $cell
    }
  }
  return $master
}

# one pad ahead of the clock inputs of heads that share a net, at their centre; an undo for each head
proc insert_pad {heads master} {
  set block [ord::get_db_block]
  set index [incr ::pad_index]
  set input [[head_pin [lindex $heads 0]] getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_pad_$index]
  set output [odb::dbNet_create $block clknet_pad_$index]
  $output setSigType CLOCK
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $output
  set undos {}
  set x 0
  set y 0
  foreach head $heads {
    set pin [head_pin $head]
    $pin disconnect
    $pin connect $output
    lassign [$head getLocation] hx hy
    incr x $hx
    incr y $hy
    lappend undos [list $pad $pin $input $output]
  }
  $pad setLocation [expr {$x / [llength $heads]}] [expr {$y / [llength $heads]}]
  $pad setPlacementStatus PLACED
  return $undos
}

# a head back on the pad's input; a pad left without loads goes
proc remove_pad {undo} {
  lassign $undo pad pin input output
  $pin disconnect
  $pin connect $input
  if {[llength [$output getITerms]] <= 1} {
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
}

# each head's mean arrival in each unit that its registers belong to
proc branch_means {heads members arrivals} {
  set means [dict create]
  foreach head $heads {
    set sums [dict create]
    foreach name [dict get $members $head] {
      if {[dict exists $arrivals $name]} {
        dict lappend sums [clock_unit $name] [dict get $arrivals $name]
      }
    }
    dict for {unit times} $sums {
      dict set means $head $unit [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# each unit's longest branch, by its mean arrival before any pad, so that a pad that overshoots
# does not raise the aim of the others
proc unit_longest {means} {
  set longest [dict create]
  dict for {head units} $means {
    dict for {unit mean} $units {
      if {![dict exists $longest $unit] || $mean > [dict get $longest $unit]} {
        dict set longest $unit $mean
      }
    }
  }
  return $longest
}

# each unit's aim: its longest branch before any pad, and for a unit with port registers no earlier than
# the port aim before the mean arrival
proc pad_aims {longest port_units arrivals} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set aims $longest
  foreach unit [dict keys $port_units] {
    if {[dict exists $aims $unit]} {
      dict set aims $unit [expr {max([dict get $aims $unit], $mean - $::pad_port_aim)}]
    }
  }
  return $aims
}

# each head's lack: the least, over the units its registers belong to, of the unit's longest branch
# less the head's own mean there
proc branch_lacks {means longest} {
  set lacks [dict create]
  dict for {head units} $means {
    set lack ""
    dict for {unit mean} $units {
      set owed [expr {[dict get $longest $unit] - $mean}]
      set lack [expr {$lack eq "" ? $owed : min($lack, $owed)}]
    }
    dict set lacks $head $lack
  }
  return $lacks
}

# pads at the heads (the gates and stand-ins that the taps feed) until no branch lacks more than the
# threshold against its unit's longest (a unit with port registers no earlier than the port aim before
# the mean arrival); then a port register's head gives back its last pad while one
# of its port registers lies more than the limit after the mean arrival (design review R28)
proc pad_branches {taps} {
  set ::pad_index 0
  set heads {}
  foreach tap $taps {
    foreach iterm [$tap getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend heads [$iterm getInst]
      }
    }
  }
  set members [dict create]
  set ports [dict create]
  foreach pin $::balance_ports {
    dict set ports [string map {\\ {}} [get_full_name [$pin instance]]] 1
  }
  set port_members [dict create]
  foreach head $heads {
    dict set members $head [branch_registers $head]
    foreach name [dict get $members $head] {
      if {[dict exists $ports $name]} {
        dict lappend port_members $head $name
      }
    }
  }
  set arrivals [register_arrivals]
  puts "clock structure: before padding, [unit_spreads]"
  puts "clock structure: before padding, [port_spread $arrivals]"
  set pads [dict create]
  set longest [unit_longest [branch_means $heads $members $arrivals]]
  set port_units [dict create]
  dict for {head names} $port_members {
    foreach name $names {
      dict set port_units [clock_unit $name] 1
    }
  }
  set group_size $::pad_heads
  for {set round 0} {$round < $::pad_rounds} {incr round} {
    set lacks [branch_lacks [branch_means $heads $members $arrivals] [pad_aims $longest $port_units $arrivals]]

    # heads that lack alike on one net share a pad within the pad span
    set needs [dict create]
    dict for {head lack} $lacks {
      if {$lack > $::pad_threshold} {
        lassign [$head getLocation] x y
        dict lappend needs [list [[head_pin $head] getNet] [pad_master $lack]] [list $head $x $y]
      }
    }
    if {[dict size $needs] == 0} {
      break
    }
    set added {}
    dict for {key items} $needs {
      set count [expr {int(ceil([llength $items] / double($group_size)))}]
      foreach group [split_sinks $items $count [expr {$::pad_span * $::dbu}]] {
        set group_heads [lmap item $group {lindex $item 0}]
        set undos [insert_pad $group_heads [lindex $key 1]]
        foreach head $group_heads undo $undos {
          dict lappend pads $head $undo
        }
        lappend added [list [lindex $undos 0 0] $group_heads]
      }
    }

    # a pad that leaves one of its branches later than its aim by more than the threshold, as read on
    # the branches themselves, since a delay cell's slow edge also slows the gate behind it, takes the
    # next faster cell or goes
    for {set pass 0} {$pass < 3} {incr pass} {
      set arrivals [register_arrivals]
      set lacks [branch_lacks [branch_means $heads $members $arrivals] [pad_aims $longest $port_units $arrivals]]
      set kept {}
      set changed 0
      foreach entry $added {
        lassign $entry pad group_heads
        set least [tcl::mathfunc::min {*}[lmap head $group_heads {dict get $lacks $head}]]
        if {$least >= -$::pad_threshold} {
          lappend kept $entry
          continue
        }
        incr changed
        set position [lsearch -exact $::pad_masters [[$pad getMaster] getName]]
        if {$position > 0} {
          $pad swapMaster [[ord::get_db] findMaster [lindex $::pad_masters [expr {$position - 2}]]]
          lappend kept $entry
        } else {
          foreach head $group_heads {
            remove_pad [lindex [dict get $pads $head] end]
            dict set pads $head [lrange [dict get $pads $head] 0 end-1]
          }
        }
      }
      set added $kept
      if {$changed == 0} {
        break
      }
    }
    set arrivals [register_arrivals]
    puts [format "clock structure: padding round %d, %d pads added for up to %d heads each" [expr {$round + 1}] \
      [llength $added] $group_size]

    # where no shared pad stays, the heads get a pad each
    if {[llength $added] == 0} {
      if {$group_size == 1} {
        break
      }
      set group_size 1
    }
  }
  for {set round 0} {$round < $::pad_rounds} {incr round} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set taken 0
    dict for {head names} $port_members {
      set late 0
      foreach name $names {
        if {[dict exists $arrivals $name] && [dict get $arrivals $name] > $mean + $::pad_port_limit} {
          set late 1
        }
      }
      if {$late && [dict exists $pads $head] && [llength [dict get $pads $head]] > 0} {
        remove_pad [lindex [dict get $pads $head] end]
        dict set pads $head [lrange [dict get $pads $head] 0 end-1]
        incr taken
      }
    }
    if {$taken == 0} {
      break
    }
    set arrivals [register_arrivals]
    puts [format "clock structure: %d pads taken back at port registers' heads" $taken]
  }
  puts "clock structure: after padding, [unit_spreads]"
  puts "clock structure: after padding, [port_spread $arrivals]"
  set ::pad_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_pad_* [$inst getName]]} {
      incr ::pad_count
    }
  }
  puts [format "clock structure: %d pads at the heads of %d branches" $::pad_count [llength $heads]]
}
