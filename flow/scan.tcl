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

# chains are cut into equal bands across the strip, and each chain runs east along the lower half
# of its band and back west along the upper half, so that both ends stay near the west edge
proc scan_stitch_chains {chains} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set total [llength $placed]
  set placed [lsort -integer -index 2 $placed]

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set band [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {$length / 2}]
    set outbound [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inbound [lsort -integer -decreasing -index 1 [lrange $band $half end]]

    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach item [concat $outbound $inbound] {
      set inst [lindex $item 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_connect_output [$block findBTerm "scan_out\[$chain\]"] $previous
    puts "scan: chain $chain holds $length flops"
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
