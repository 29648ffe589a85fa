source $::env(FLOW_DIR)/setup.tcl

# parasitics of the routed layout where given, else the placement's estimate
if {[info exists ::env(CLASSES_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(CLASSES_SPEF)
} elseif {[info exists ::env(CLASSES_TREE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}

# endpoint classes, first match wins; a register's name is its instance without bit indices
set classes {
  lane_reduction {u_corr.g_lane.u_lane.(pair_sums|pair_carries)}
  lane_final_add {u_corr.g_lane.u_lane.(tree_sum|tree_carry|group_sum)}
  lane_requant {u_corr.g_lane.u_lane.u_requant}
  bank_read {u_corr.g_lane.u_lane.reference_operand}
  layer1_product {u_layer1.(product_sums|product_carries)}
  layer1_accumulate {u_layer1.accumulators}
  weight_read {u_layer1.g_memory.weight_q}
  layer1_requant {u_layer1.g_requant}
  layer2 {u_layer2}
  clock_gate_enable {u_icg$}
  port_in {^in:}
  port_out {^out:}
}

proc endpoint_name {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    return "out:[regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub {\$_[A-Z_]+_$} $name {} name
  return $name
}

proc start_name {path} {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} {
    return "in:[regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub {\$_[A-Z_]+_$} $name {} name
  return $name
}

set limit [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 100}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit]
puts "timing classes: [llength $paths] endpoints with less than $limit ps of setup slack"

# worst slack and failing endpoints by register and by class
foreach path $paths {
  set slack [get_property $path slack]
  set end [endpoint_name $path]
  set start [start_name $path]
  set class other
  foreach {name pattern} $classes {
    if {[regexp $pattern $end] || ($name eq "port_in" && [regexp $pattern $start])} {
      set class $name
      break
    }
  }
  foreach {table key} [list register $end class $class] {
    if {![info exists worst($table,$key)] || $slack < $worst($table,$key)} {
      set worst($table,$key) $slack
      set from($table,$key) $start
    }
    if {![info exists failing($table,$key)]} {
      set failing($table,$key) 0
      set near($table,$key) 0
    }
    if {$slack < 0} {
      incr failing($table,$key)
    }
    incr near($table,$key)
  }
}

puts [format "%-20s %10s %8s %8s  %s" class worst failing near "worst path from"]
foreach {name pattern} [concat $classes {other {}}] {
  if {[info exists worst(class,$name)]} {
    puts [format "%-20s %10.1f %8d %8d  %s" $name $worst(class,$name) $failing(class,$name) $near(class,$name) $from(class,$name)]
  } else {
    puts [format "%-20s %10s %8d %8d" $name "-" 0 0]
  }
}

puts ""
puts [format "%-60s %10s %8s  %s" register worst failing "worst path from"]
set rows {}
foreach key [array names worst register,*] {
  lappend rows [list [string range $key 9 end] $worst($key) $failing($key) $from($key)]
}
foreach row [lrange [lsort -real -index 1 $rows] 0 39] {
  lassign $row name slack count start
  puts [format "%-60s %10.1f %8d  %s" $name $slack $count $start]
}

report_worst_slack -max -digits 1
report_tns -digits 1
