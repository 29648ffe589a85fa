source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes $::env(LANES)

# cell and memory area, with every flop counted at the size of its scan twin
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# a 4:1 die at 54% utilization of the core, which is inset by four rows
set utilization 0.54
set margin 1.08
set core_area [expr {($cell_area + $memory_area) / $utilization}]
set die_height [expr {(10 * $margin + sqrt(100 * $margin ** 2 - 16 * (4 * $margin ** 2 - $core_area))) / 8}]
set die_height [expr {round(($die_height - 2 * $margin) / 0.27) * 0.27 + 2 * $margin}]
set die_width [expr {round(4 * $die_height / 0.054) * 0.054}]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "outline: cells %.0f um2, memories %.0f um2, die %.3f x %.3f um" $cell_area $memory_area $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

scan_swap_flops

# memories by query: the line buffer by name, the banks and weight memories in index order
set line {}
set banks {}
set weights {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    lappend weights [$inst getName]
  } elseif {$master eq "fakeram_256x64" && [string match $::env(LINE_BUFFER) [$inst getName]]} {
    lappend line [$inst getName]
  } elseif {$master eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set weights [lsort -dictionary $weights]
set pairs [expr {($lanes + 1) / 2}]
if {[llength $line] != 1 || [llength $banks] != $lanes || [llength $weights] != $pairs} {
  error "outline: found [llength $line] line buffer, [llength $banks] banks, [llength $weights] weight memories for $lanes lanes"
}

# cell area by the rows that it goes to: lanes to their bank pair's channel, layer 2 and the
# egress to the rows east of the line buffer, everything else to the middle
set units [dict create layer2 0.0 middle 0.0]
for {set pair 0} {$pair < $pairs} {incr pair} {
  dict set units channel$pair 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_corr\.g_lane\\?\[([0-9]+)} $name -> lane]} {
    set unit channel[expr {$lane / 2}]
  } elseif {[regexp {^u_(layer2|egress)\.} $name]} {
    set unit layer2
  } else {
    set unit middle
  }
  dict set units $unit [expr {[dict get $units $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# memories sit on the south edge, MY turns the pin edge east, and 14 um of rows and both keep-outs
# separate neighbours, so that the rows between them get taps; two memories whose backs meet
# stand flush instead
set halo 2.16
set rows_beside [expr {14.04 + 2 * $halo}]
set width 16.72

# the strip from west to east as memory columns and runs of rows; a bank pair faces across
# its lanes' channel, the weight memories stand back to back with bank 1 and face layer 1,
# and a later pair stands back to back with the one before
set strip {}
lappend strip [list rows west]
lappend strip [list column $line MY]
lappend strip [list rows layer2]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set even [lindex $banks [expr {2 * $pair}]]
  set odd [lindex $banks [expr {2 * $pair + 1}]]
  if {$odd ne ""} {
    lappend strip [list column [list $even] MY]
    lappend strip [list rows channel$pair]
    lappend strip [list column [list $odd] R0]
  } else {
    lappend strip [list rows channel$pair]
    lappend strip [list column [list $even] R0]
  }
  if {$pair == 0} {
    lappend strip [list column $weights MY]
    lappend strip [list rows middle]
  }
}

# each run of rows is as wide as the cells of its units need at one density across the strip,
# counting the rows above the memory columns beside it, and at least its minimum; the west run
# serves the west pins and counts as part of layer 2
set height [expr {[lindex $core 3] - [lindex $core 1]}]
set bank_height [expr {[[[$block findInst [lindex $banks 0]] getMaster] getHeight] / double($dbu)}]
set weight_height [expr {[llength $weights] * [[[$block findInst [lindex $weights 0]] getMaster] getHeight] / double($dbu) \
  + ([llength $weights] - 1) * 1.08}]
if {$weight_height + $halo > $height} {
  error [format "outline: the weight memories' column of %.1f um does not fit the core's %.1f um" $weight_height $height]
}
set above [dict create \
  layer2 [expr {$width * ($height - $bank_height - $halo) + $rows_beside * $height}] \
  middle [expr {$width * ($height - $weight_height - $halo)}]]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set count [expr {$lanes - 2 * $pair >= 2 ? 2 : 1}]
  dict set above channel$pair [expr {$count * $width * ($height - $bank_height - $halo)}]
}

set columns 0
foreach item $strip {
  if {[lindex $item 0] eq "column"} {
    incr columns
  }
}
set free [expr {[lindex $core 2] - [lindex $core 0] - $columns * $width - $rows_beside - 0.054 * [llength $strip]}]
set low 0.05
set high 1.0
for {set step 0} {$step < 40} {incr step} {
  set density [expr {($low + $high) / 2}]
  set total 0.0
  dict for {unit area} $units {
    set total [expr {$total + max($rows_beside, ($area / $density - [dict get $above $unit]) / $height)}]
  }
  if {$total > $free} {
    set low $density
  } else {
    set high $density
  }
}
set density $high
if {$density > 0.7} {
  error [format "outline: the rows beside the memories would stand %.0f%% full" [expr {100 * $density}]]
}
puts [format "outline: the runs of rows are sized for a density of %.0f%%" [expr {100 * $density}]]
set left [expr {$free - $total}]

# memories back to back stand 74 nm apart and stacked ones four rows apart, since the router
# saw their metal closer than the spacing rule at 20 nm and a corner pin too near at none
set x [lindex $core 0]
set south [lindex $core 1]
set span [dict create]
set last [expr {[llength $strip] - 1}]
foreach item $strip index [lsearch -all $strip *] {
  lassign $item kind what orientation
  if {$kind eq "rows"} {
    set run $rows_beside
    if {[dict exists $units $what]} {
      set run [expr {max($rows_beside, ([dict get $units $what] / $density - [dict get $above $what]) / $height)}]
      set run [expr {$run + $left / [dict size $units]}]
    }
    dict set span $what [list $x [expr {$x + $run}]]
    puts [format "outline: rows %s from %.1f to %.1f um" $what $x [expr {$x + $run}]]
    set x [expr {$x + $run}]
    continue
  }

  if {$index > 0 && [lindex $strip $index-1 0] eq "column"} {
    set x [expr {$x + 0.048}]
  }
  set x [expr {ceil($x / 0.054) * 0.054}]
  if {$index == $last} {
    set x [expr {floor(([lindex $core 2] - $width) / 0.054) * 0.054}]
  }
  set y $south
  foreach name $what {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "outline: memory %s at %.3f %.3f %s" $name $x $y $orientation]
    set y [expr {$y + [[[$block findInst $name] getMaster] getHeight] / double($dbu) + 1.08}]
  }
  set x [expr {$x + $width}]
}

# pins in the SoC's order: the feature stream over the ingress and layer 1, the flow stream under
# layer 2, and clock, reset and scan at mid-height west, 0.432 um apart; each port is spread evenly
# over its span and put on the nearest routing track
proc pins_read {path} {
  set order {}
  set edge ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$line in {north south east west}} {
      set edge $line
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        dict lappend order $edge "$name\[$bit\]"
      }
    } else {
      dict lappend order $edge $line
    }
  }
  close $file
  return $order
}

proc pins_place_row {names edge from to die} {
  lassign $die left bottom right top
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge eq "west"} {
      set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M4 -location [list [expr {$left + 0.12}] $y] -pin_size {0.24 0.024} -force_to_die_boundary
    } else {
      set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      set y [expr {$edge eq "north" ? $top - 0.12 : $bottom + 0.12}]
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
    }
    incr index
  }
}

set order [pins_read $::env(PIN_ORDER)]
set die [list 0 0 $die_width $die_height]
pins_place_row [dict get $order north] north {*}[dict get $span middle] $die
pins_place_row [dict get $order south] south [lindex $core 0] [lindex [dict get $span layer2] 1] $die
set west [dict get $order west]
set west_span [expr {[llength $west] * 0.432}]
pins_place_row $west west [expr {($die_height - $west_span) / 2}] [expr {($die_height + $west_span) / 2}] $die

write_def $::env(OUTLINE_DEF)
