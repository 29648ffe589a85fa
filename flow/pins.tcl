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

# ports are spread evenly over a span of the edge and put on the nearest routing track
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

# feature stream over the ingress and layer 1, flow stream under layer 2
pins_place_row [dict get $order north] north [dict get $region middle from] [dict get $region middle to] $die
pins_place_row [dict get $order south] south [dict get $region west from] [dict get $region west to] $die

# clock, reset and scan at mid-height, 0.432 um apart
set west [dict get $order west]
set span [expr {[llength $west] * 0.432}]
pins_place_row $west west [expr {($die_height - $span) / 2}] [expr {($die_height + $span) / 2}] $die
