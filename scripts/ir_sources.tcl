set pitch $::env(M8_PITCH)
set offset $::env(M8_OFFSET)
set pair $::env(M8_PAIR)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the SoC's M8 straps run east to west, VDD at the offset plus whole pitches and VSS a pair
# spacing above it; a landing point lies wherever one crosses an M7 strap of its own net
foreach name {VDD VSS} shift [list 0.0 $pair] {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      for {set y [expr {$offset + $shift}]} {$y < $high} {set y [expr {$y + $pitch}]} {
        if {$y > $low} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts "sources.$name = \[[join [lsort -dictionary $points] {, }]\]"
}
