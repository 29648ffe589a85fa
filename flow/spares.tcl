set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the set in each group, all RVT
set spare_set {
  INVx2 4 BUFx2 2 NAND2x1 3 NOR2x1 3 AND2x2 2 OR2x2 2 XOR2x2 2
  AOI21x1 2 OAI21x1 2 MAJx2 1 FAx1 1 SDFHx1 2
}

# units by instance name, the lanes as the floorplan fences them, and the centre's rows split into
# layer 1 and the control (ingress and sequencer); the window buffer's shared logic stands beside
# its banks in the lanes' channels, so the lane groups serve it
set units {}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  lappend units lane$lane [format {^(u_corr\.g_lane|u_refbuf\.g_bank|u_ingress\.g_hold)\\?\[%d\\?\]} $lane]
}
lappend units layer2 {^u_(layer2|egress)\.} layer1 {^u_layer1\.} control {^u_(ingress|sequencer)\.}

set places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  foreach {unit pattern} $units {
    if {[regexp $pattern $name]} {
      dict lappend places $unit [$inst getLocation]
      break
    }
  }
}

# each group stands at the median place of its unit's cells, since a few cells of every unit
# are pulled far outside its rows once the fences are lifted
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set centres [dict create]
foreach {unit pattern} $units {
  if {![dict exists $places $unit]} {
    error "spares: no cells of unit $unit"
  }
  set points [dict get $places $unit]
  dict set centres $unit [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
}

# the control group stands at the ingress's configuration write and target registers instead, since a
# change to the configuration's decoding taps them: from the unit's median, 50 um away on the 1.2 GHz
# grade, the packet ECO's wire cost 36 ps on the gate-enable paths that start at cfg_write
set points {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress\.cfg_(write|target)} [$inst getName]]} {
    lappend points [$inst getLocation]
  }
}
if {[llength $points] == 0} {
  error "spares: no configuration write or target register in the ingress"
}
dict set centres control [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]

# row grid and orientation by height
set orients [dict create]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set core [$block getCoreArea]

set clock [[$block findBTerm clk] getNet]
set row_width [expr {6 * $dbu}]
set cells 0
set area 0.0

foreach {unit pattern} $units {
  set net [odb::dbNet_create $block spare_${unit}_tie]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${unit}_TIELOx1]
  [$tie findITerm L] connect $net
  set group [list $tie]

  # a spare flop's clock pin is an ordinary sink of clk, so the tree reaches it and a fix that
  # uses the flop needs no new clock route
  foreach {cell count} $spare_set {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${unit}_${cell}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $net
        }
      }
      lappend group $inst
    }
  }

  # rows of 6 um centred on the unit, filled alternately below and above; the legalizer then
  # moves the cells to the nearest free sites
  lassign [dict get $centres $unit] centre_x centre_y
  set base_x [expr {max([$core xMin], min($centre_x - $row_width / 2, [$core xMax] - $row_width))}]
  set base_row [expr {round(double($centre_y - [$core yMin]) / $row_height)}]
  set x $base_x
  set step 0
  foreach inst $group {
    set master [$inst getMaster]
    if {$x + [$master getWidth] > $base_x + $row_width} {
      set x $base_x
      incr step
    }
    set offset [expr {$step % 2 ? -($step + 1) / 2 : $step / 2}]
    set y [expr {[$core yMin] + ($base_row + $offset) * $row_height}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    if {[dict exists $orients $y]} {
      $inst setOrient [dict get $orients $y]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]

    # dont_touch keeps the gates from the repair's resizing and removal; the flops stay free,
    # since the tree builder moves their clock pins and stops on a dont_touch flop
    if {![string match SDF* [$master getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
global_connect

# the farthest cell from its nearest group along the strip
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set x [lindex [$inst getLocation] 0]
  set nearest [tcl::mathfunc::min {*}[lmap centre [dict values $centres] {expr {abs($x - [lindex $centre 0])}}]]
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: %d cells, %.1f um2 in %d groups, every cell within %.1f um of a group along the strip" \
  $cells $area [dict size $centres] [expr {$farthest / double($dbu)}]]
dict for {unit centre} $centres {
  puts [format "spares: group %s at (%.1f, %.1f) um" $unit [expr {[lindex $centre 0] / double($dbu)}] \
    [expr {[lindex $centre 1] / double($dbu)}]]
}
