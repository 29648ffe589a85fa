proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for $name"
    }
    # swapMaster refuses a master with more pins, so the flop is made anew under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to SDFH"
}

# a hop between flops under different clock gates shares only the top of their clock paths, and the
# skew and derate below needed hold buffers in the shift mode (1,306 of 3,088 such hops in run 22,
# against 3 of 5,252 under one gate). So each gate's flops are taken in one run, and the ungated
# flops in spans of the strip 20 um wide, which lie on different branches
proc scan_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  lassign [$inst getLocation] x
  set span [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return "clock [expr {$x / $span}]"
}

# a short path through one group from the flop nearest to x, y: nearest neighbours, then 2-opt
proc scan_path {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $flops {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend path [lindex $flops $best]
    lassign [lindex $flops $best] - x y
    set flops [lreplace $flops $best $best]
  }

  set count [llength $path]
  for {set pass 0} {$pass < 2} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $path $i] - ax ay
      lassign [lindex $path $i+1] - bx by
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        lassign [lindex $path $j] - cx cy
        set old [expr {abs($ax - $bx) + abs($ay - $by)}]
        set new [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$j + 1 < $count} {
          lassign [lindex $path $j+1] - dx dy
          set old [expr {$old + abs($cx - $dx) + abs($cy - $dy)}]
          set new [expr {$new + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$new < $old} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path $i+1 $j]] [lrange $path $j+1 end]]
          lassign [lindex $path $i+1] - bx by
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

# the groups are strung from west to east by their mean x and the string is cut into equal chains.
# each chain then runs from its east end back towards the west, so that the longer of its two wires
# to the west edge is the one from scan_in, which stays still in the functional mode
proc scan_stitch_chains {chains} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    dict lappend groups [scan_clock_group $inst] [list $inst $x $y]
  }

  set centres {}
  dict for {group flops} $groups {
    set sum 0
    foreach item $flops {
      incr sum [lindex $item 1]
    }
    lappend centres [list $group [expr {double($sum) / [llength $flops]}]]
  }
  set order {}
  set x 0
  set y [[$block getDieArea] yCenter]
  foreach entry [lsort -real -index 1 $centres] {
    set group [lindex $entry 0]
    foreach item [scan_path [dict get $groups $group] $x $y] {
      lappend order [linsert $item end $group]
    }
    lassign [lindex $order end] - x y
  }
  puts "scan: [dict size $groups] clock groups"

  set total [llength $order]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set segment [lreverse [lrange $order $start [expr {$start + $length - 1}]]]
    incr start $length

    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set crossings 0
    set last_group ""
    foreach item $segment {
      lassign $item inst - - group
      if {$last_group ne "" && $group ne $last_group} {
        incr crossings
      }
      set last_group $group
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_connect_output [$block findBTerm "scan_out\[$chain\]"] $previous
    puts "scan: chain $chain holds $length flops and changes clock group $crossings times"
  }
  scan_remove_dangling
}

# a port buffer on the output keeps its place, and only its input moves to the chain
proc scan_connect_output {port net} {
  set old [$port getNet]
  set driver NULL
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [[$driver getMaster] getName] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $port disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $port connect $net
  }
}

# tie cells that only fed the scan outputs are left without loads
proc scan_remove_dangling {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}
