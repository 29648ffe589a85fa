set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DENSITY_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bins of about 10 um over the core
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {max(1, round(([$core xMax] - $x0) / (10.0 * $dbu)))}]
set rows_count [expr {max(1, round(([$core yMax] - $y0) / (10.0 * $dbu)))}]
set bin_width [expr {double([$core xMax] - $x0) / $columns}]
set bin_height [expr {double([$core yMax] - $y0) / $rows_count}]

proc overlap {low high bin_low bin_high} {
  return [expr {max(0.0, double(min($high, $bin_high) - max($low, $bin_low)))}]
}

# spread an area over the bins that it covers
proc add_box {table key box} {
  upvar $table cells
  lassign $box bx0 by0 bx1 by1
  set first_column [expr {max(0, int(floor(($bx0 - $::x0) / $::bin_width)))}]
  set last_column [expr {min($::columns - 1, int(floor(($bx1 - $::x0) / $::bin_width)))}]
  set first_row [expr {max(0, int(floor(($by0 - $::y0) / $::bin_height)))}]
  set last_row [expr {min($::rows_count - 1, int(floor(($by1 - $::y0) / $::bin_height)))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set width [overlap $bx0 $bx1 [expr {$::x0 + $column * $::bin_width}] [expr {$::x0 + ($column + 1) * $::bin_width}]]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set height [overlap $by0 $by1 [expr {$::y0 + $row * $::bin_height}] [expr {$::y0 + ($row + 1) * $::bin_height}]]
      set before [expr {[dict exists $cells $column,$row,$key] ? [dict get $cells $column,$row,$key] : 0.0}]
      dict set cells $column,$row,$key [expr {$before + $width * $height / $::dbu / $::dbu}]
    }
  }
}

proc unit_letter {name} {
  if {[regexp {^u_corr\.g_lane\\?\[([0-9]+)} $name -> lane]} {
    return $lane
  }
  foreach {pattern letter} {^u_layer1 L ^u_layer2 W ^u_ingress I ^u_sequencer S ^u_egress E ^u_refbuf B ^u_corr C} {
    if {[regexp $pattern $name]} {
      return $letter
    }
  }
  return o
}

# row area, and standard cells by unit; taps count as cells
set cell_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE}
set area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  add_box area rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[$master isBlock] || [$master getType] ni $cell_types} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  add_box area cells $bounds
  add_box area [unit_letter [$inst getName]] $bounds
}

if {$unplaced} {
  error "density report: $unplaced instances are not placed"
}

proc value {key} {
  return [expr {[dict exists $::area $key] ? [dict get $::area $key] : 0.0}]
}

puts [format "density report: %d x %d bins of %.2f x %.2f um, north at the top" $columns $rows_count \
  [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}]]

# cell area over row area in percent, ## where memories leave no rows
puts "density report: cells over rows, %"
for {set row [expr {$rows_count - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.1f" [expr {($y0 + $row * $bin_height) / $dbu}]]
  for {set column 0} {$column < $columns} {incr column} {
    set free [value $column,$row,rows]
    if {$free < 1.0} {
      append line " ##"
    } else {
      append line [format " %2d" [expr {min(99, round(100.0 * [value $column,$row,cells] / $free))}]]
    }
  }
  puts $line
}
set line "      "
for {set column 0} {$column < $columns} {incr column} {
  append line [format " %2d" [expr {round(($x0 + $column * $bin_width) / $dbu / 10.0)}]]
}
puts "$line  (x / 10 um)"

# the unit with the most cell area in each bin, . where a bin holds under 10% of its rows
puts "density report: unit with most cells (0-5 lanes, L layer 1, W layer 2, I ingress, S sequencer, E egress, B banks, C lane pairs, o other)"
for {set row [expr {$rows_count - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.1f" [expr {($y0 + $row * $bin_height) / $dbu}]]
  for {set column 0} {$column < $columns} {incr column} {
    set best .
    set most 0.0
    foreach letter {0 1 2 3 4 5 L W I S E B C o} {
      if {[value $column,$row,$letter] > $most} {
        set most [value $column,$row,$letter]
        set best $letter
      }
    }
    if {[value $column,$row,cells] < 0.1 * [value $column,$row,rows]} {
      set best .
    }
    append line "  $best"
  }
  puts $line
}

# a box of interest, in um: cell area by unit against its rows
if {[info exists ::env(DENSITY_BOX)]} {
  if {[llength $::env(DENSITY_BOX)] != 4} {
    error "density report: DENSITY_BOX takes x0 y0 x1 y1 in um, not '$::env(DENSITY_BOX)'"
  }
  lassign $::env(DENSITY_BOX) bx0 by0 bx1 by1
  set box [dict create]
  set scale [expr {$dbu * $dbu}]
  dict set box rows 0.0
  dict set box cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni $cell_types} {
      continue
    }
    set ibox [$inst getBBox]
    set part [expr {[overlap [$ibox xMin] [$ibox xMax] [expr {$bx0 * $dbu}] [expr {$bx1 * $dbu}]] \
      * [overlap [$ibox yMin] [$ibox yMax] [expr {$by0 * $dbu}] [expr {$by1 * $dbu}]] / $scale}]
    if {$part > 0} {
      set letter [unit_letter [$inst getName]]
      dict set box cells [expr {[dict get $box cells] + $part}]
      dict set box $letter [expr {([dict exists $box $letter] ? [dict get $box $letter] : 0.0) + $part}]
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    dict set box rows [expr {[dict get $box rows] + [overlap [$rbox xMin] [$rbox xMax] [expr {$bx0 * $dbu}] [expr {$bx1 * $dbu}]] \
      * [overlap [$rbox yMin] [$rbox yMax] [expr {$by0 * $dbu}] [expr {$by1 * $dbu}]] / $scale}]
  }
  set units [lmap {key value} $box {expr {$key in {rows cells} ? [continue] : [format "%s %.0f" $key $value]}}]
  puts [format "density report: box %s holds %.0f um2 of cells in %.0f um2 of rows (%.0f%%); by unit %s" $::env(DENSITY_BOX) \
    [dict get $box cells] [dict get $box rows] [expr {100.0 * [dict get $box cells] / max(1.0, [dict get $box rows])}] [join $units {, }]]
}
