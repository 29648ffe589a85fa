set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set placed [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/3_place.def"}]
set lanes $::env(LANES)
set failures 0

proc fail {message} {
  puts "floorplan check: FAIL $message"
  incr ::failures
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / [$core dx] / [$core dy]}]
}

# utilization at the floorplan: cells, taps and memories over the core
read_def $results/2_floorplan.def
set floorplan_utilization [utilization [ord::get_db_block]]
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set placed_utilization [utilization $block]
if {abs($floorplan_utilization - 54.0) > 1.5} {
  fail [format "utilization at the floorplan is %.1f%%, not 54%%" $floorplan_utilization]
}

# outline: a 4:1 strip of the frozen size
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 4.0) > 0.05} {
  fail [format "die ratio %.2f" $ratio]
}
source $::env(FLOW_DIR)/outline.tcl
set outline [outline_read $::env(OUTLINE)]
proc dbu_of {value} {
  return [expr {round($value * $::dbu)}]
}
lassign [dict get $outline die] frozen_width frozen_height
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != [dbu_of $frozen_width] || [$die dy] != [dbu_of $frozen_height]} {
  fail [format "die %.3f x %.3f um, frozen at %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] $frozen_width $frozen_height]
}
set frozen_core [lmap value [dict get $outline core] {dbu_of $value}]
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne $frozen_core} {
  fail "core [$core xMin] [$core yMin] [$core xMax] [$core yMax], frozen at $frozen_core (dbu)"
}

# every signal pin on its frozen edge, layer and place
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  if {![dict exists $outline pin $name]} {
    fail "port $name has no frozen place"
    continue
  }
  lassign [dict get $outline pin $name] edge layer x y width height
  set box [$bterm getBBox]
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set found_layer [[[lindex $boxes 0] getTechLayer] getName]
  set found [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] [$box dx] [$box dy]]
  set frozen [list [expr {2 * [dbu_of $x]}] [expr {2 * [dbu_of $y]}] [dbu_of $width] [dbu_of $height]]
  switch $edge {
    north { set on [expr {[$box yMax] == [$die yMax]}] }
    south { set on [expr {[$box yMin] == [$die yMin]}] }
    west { set on [expr {[$box xMin] == [$die xMin]}] }
    east { set on [expr {[$box xMax] == [$die xMax]}] }
  }
  if {!$on || $found_layer ne $layer || $found ne $frozen} {
    fail [format "port %s lies on %s at (%.3f, %.3f), frozen on %s %s at (%.3f, %.3f)" $name $found_layer \
      [expr {[lindex $found 0] / 2.0 / $dbu}] [expr {[lindex $found 1] / 2.0 / $dbu}] $edge $layer $x $y]
  }
}
if {$signal_ports != [dict size [dict get $outline pin]]} {
  fail "the design has $signal_ports signal ports and the outline places [dict size [dict get $outline pin]]"
}

# memories: count, orientation, and rows flush or at least 14 um beside them
set banks 0
set weights 0
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    incr banks
  } elseif {$master eq "fakeram7_128x64"} {
    incr weights
  } else {
    continue
  }
  lappend memories $inst
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] stands in [$inst getOrient]"
  }
  set box [$inst getBBox]
  set south [expr {([$box yMin] - [$core yMin]) / double($dbu)}]
  if {$south > 0.27 && $south < 14.0} {
    fail "[$inst getName] leaves [format %.2f $south] um of rows below it"
  }
}
set expected_weights [expr {($lanes + 1) / 2}]
if {$banks != $lanes + 1 || $weights != $expected_weights} {
  fail "$banks 256x64 and $weights 128x64 memories for $lanes lanes, not [expr {$lanes + 1}] and $expected_weights"
}

# memories at their frozen places, by role and index
set roles [dict create line {} bank {} weight {}]
foreach inst $memories {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    dict lappend roles weight $name
  } elseif {[string match $::env(LINE_BUFFER) $name]} {
    dict lappend roles line $name
  } else {
    dict lappend roles bank $name
  }
}
dict for {role names} $roles {
  foreach name [lsort -dictionary $names] index [lsearch -all [lsort -dictionary $names] *] {
    if {![dict exists $outline memory $role $index]} {
      fail "$name ($role $index) has no frozen place"
      continue
    }
    lassign [dict get $outline memory $role $index] x y orientation
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box xMin] != [dbu_of $x] || [$box yMin] != [dbu_of $y] || [$inst getOrient] ne $orientation} {
      fail [format "%s stands at (%.3f, %.3f) %s, frozen at (%.3f, %.3f) %s" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $x $y $orientation]
    }
  }
}

set halo_um 2.16

# sides: flush with the core edge, or 14 um of rows up to the next memory
foreach inst $memories {
  set box [$inst getBBox]
  set west [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
  set east [expr {([$core xMax] - [$box xMax]) / double($dbu)}]
  foreach other $memories {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} {
      continue
    }
    if {[$near xMax] <= [$box xMin]} {
      set west [expr {min($west, ([$box xMin] - [$near xMax]) / double($dbu))}]
    }
    if {[$near xMin] >= [$box xMax]} {
      set east [expr {min($east, ([$near xMin] - [$box xMax]) / double($dbu))}]
    }
  }
  foreach side {west east} {
    set gap [set $side]
    if {$gap > 0.1 && $gap - 2 * $halo_um < 14.0} {
      fail "[$inst getName] has [format %.2f $gap] um beside it on its $side side, less than 14 um of rows and the keep-outs"
    }
  }
}

# keep-out: no standard cell within 2 um of a memory
set halo [expr {int($halo_um * $dbu) - 1}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach memory $memories {
    set keep [$memory getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      fail "[$inst getName] lies in the keep-out of [$memory getName]"
      break
    }
  }
}

# pins: each on the edge that the pin order file gives, in its order
set edge ""
set expected {}
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$line in {north south east west}} {
    set edge $line
  } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      dict lappend expected $edge "$name\[$bit\]"
    }
  } else {
    dict lappend expected $edge $line
  }
}
close $file
set seen 0
dict for {edge names} $expected {
  set previous -1
  foreach name $names {
    incr seen
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "port $name is missing"
      continue
    }
    set box [$bterm getBBox]
    switch $edge {
      north { set on [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
      south { set on [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
      west { set on [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
      east { set on [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    }
    if {!$on} {
      fail "port $name is not on the $edge edge"
    } elseif {$along <= $previous} {
      fail "port $name is out of order on the $edge edge"
    }
    set previous $along
  }
}
if {$seen != [llength [$block getBTerms]] - 2} {
  fail "the pin order file names $seen of [expr {[llength [$block getBTerms]] - 2}] signal ports"
}

# scan chains: from scan_in[i] through SI and QN to scan_out[i], through buffers, hold cells and
# inverters (the input buffer of a scan input can be a hold cell), equal within one flop
proc next_in_chain {net chain depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return END
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [next_in_chain [[$inst findITerm Y] getNet] $chain [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
    set next [next_in_chain $net $chain 0]
    if {$next eq "END" || $next eq "NULL"} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "END"} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
# unused spare flops are left out of the chains, their scan input tied low; an ECO that uses one
# stitches it into a chain, where it counts as a scan flop
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {![string match spare_* [$inst getName]] || ($scan_net ne "NULL" && ![string match spare_*_tie [$scan_net getName]])} {
    incr flops
  }
}
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  fail "the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one flop"
}

# routing layers: nothing above M7 in the flow's settings
foreach script [glob $::env(FLOW_DIR)/*.tcl] {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {match top} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+M\d+-M(\d+)} $text] {
    if {$top > 7} {
      fail "$script routes signals up to M$top"
    }
  }
  foreach {match top} [regexp -all -inline -- {-top_routing_layer\s+M(\d+)} $text] {
    if {$top > 7} {
      fail "$script routes up to M$top"
    }
  }
}

puts [format "floorplan check: die %.2f x %.2f um, utilization %.1f%% at the floorplan and %.1f%% placed, %d memories, chains %s" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $floorplan_utilization $placed_utilization \
  [llength $memories] $lengths]
if {$failures} {
  error "floorplan check: $failures failures"
}
puts "floorplan check: PASS"
