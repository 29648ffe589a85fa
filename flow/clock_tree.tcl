# the planned levels below the trunk: every register hangs on a leaf, every leaf on its gate's
# driver, every gate on a tap, so that each register sees the same number of stages
set leaf_load 28.0
set leaf_span 35.0
set light_load 12.0
if {[info exists ::env(CLOCK_LIGHT_LOAD)]} {
  set light_load $::env(CLOCK_LIGHT_LOAD)
}
set flop_load 0.70
set tap_load 58.0
set tap_span 80.0
set tap_sink_load 3.8
set stand_in_leaves 4

# clock pins of a net's loads as {iterm x y}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc sinks_centre {sinks} {
  set count [llength $sinks]
  set x [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]
  set y [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]
  return [list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]]
}

# halves along the longer side of the box until each part is one of the count and within the span
proc split_sinks {sinks count span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ($count <= 1 && $width + $height <= $span)} {
    return [list $sinks]
  }
  set count [expr {max(2, $count)}]
  set first [expr {$count / 2}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut [expr {max(1, round(double([llength $sinks]) * $first / $count))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first $span] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $first}] $span]]
}

proc plan_buffer {master input loads location} {
  set block [ord::get_db_block]
  set index [incr ::plan_index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_plan_$index]
  set output [odb::dbNet_create $block clknet_plan_$index]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lappend ::plan_buffers $buffer
  return $output
}

# a driver at the centre of the registers and a leaf on each cluster; a light leaf gets a BUFx4,
# whose delay at its load comes closer to that of a full BUFx8 leaf
proc plan_domain {net sinks} {
  set count [expr {int(ceil([llength $sinks] * $::flop_load / $::leaf_load))}]
  set clusters [split_sinks $sinks $count [expr {$::leaf_span * $::dbu}]]
  set driver [expr {[llength $clusters] <= 2 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
  set feed [plan_buffer $driver $net {} [sinks_centre $sinks]]
  foreach cluster $clusters {
    set leaf [expr {[llength $cluster] * $::flop_load <= $::light_load ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    plan_buffer $leaf $feed [lmap sink $cluster {lindex $sink 0}] [sinks_centre $cluster]
  }
  return [llength $clusters]
}
