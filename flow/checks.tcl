source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set failures 0

# constraints
estimate_parasitics -placement
with_output_to_variable report { check_setup -verbose }
if {[string trim $report] ne ""} {
  puts $report
  puts "check: the constraints leave gaps"
  incr failures
}

# memories: placed, fixed, upright, inside the core and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: $name is not fixed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "check: $name stands in [$inst getOrient]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: $name lies outside the core"
    incr failures
  }
  foreach {other xl yl xh yh} $boxes {
    if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
      puts "check: $name overlaps $other"
      incr failures
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# cells
if {[catch {check_placement} message]} {
  puts $message
  incr failures
}

# supplies: every supply pin on its net, and each net in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  puts "check: $open supply pins are not connected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    incr failures
  }
}

if {$failures} {
  error "check: $failures failures"
}
puts "check: constraints, memories, placement and supplies clean"
