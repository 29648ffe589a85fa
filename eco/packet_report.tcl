source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc find_one {pattern {master *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]] && [string match $master [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "packet report: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_of {inst pin} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
}

proc slack_line {label paths kind} {
  if {[llength $paths] == 0} {
    puts "packet report: $label: no path"
    return
  }
  set path [lindex $paths 0]
  puts [format "packet report: %s: %s slack %.1f ps from %s" $label $kind [expr {[get_property $path slack] * 1}] \
    [get_full_name [get_property $path startpoint]]]
}

# the shift register's clock gate enable, the grade's closest gate path, with or without the ECO
set shift_gate [find_one {^u_ingress\.u_shift_gate} ICG*]
set enable [pin_of $shift_gate ENA]
slack_line "shift gate enable" [find_timing_paths -to $enable -path_delay max -group_path_count 1] setup

# the new paths, where the layout has them
set field [$block findNet packet_stripe_last_n]
if {$field eq "NULL"} {
  puts "packet report: no packet ECO in this layout"
} else {
  # the next flop of the chain takes its scan input from the repeater's output
  set flop NULL
  set next NULL
  foreach iterm [$field getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    }
  }
  foreach iterm [[$block findNet packet_stripe_last_far] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  set row_end [find_one {^u_layer2\.compute_output_last\$}]
  slack_line "configuration write to the field's flop" \
    [find_timing_paths -to [pin_of $flop D] -path_delay max -group_path_count 1] setup
  slack_line "field's flop to the row-end register" \
    [find_timing_paths -from [pin_of $flop CLK] -to [pin_of $row_end D] -path_delay max -group_path_count 1] setup
  slack_line "field's flop, hold at its input" \
    [find_timing_paths -to [pin_of $flop D] -path_delay min -group_path_count 1] hold
  report_checks -from [pin_of $flop CLK] -to [pin_of $row_end D] -path_delay max -fields {slew cap} -digits 1
}

# the scan hops beside the field's flop, in the shift mode
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC)
if {$field ne "NULL"} {
  slack_line "scan hop into the field's flop" \
    [find_timing_paths -to [pin_of $flop SI] -path_delay min -group_path_count 1] hold
  slack_line "scan hop out of the field's flop" \
    [find_timing_paths -from [pin_of $flop CLK] -to [pin_of $next SI] -path_delay min -group_path_count 1] hold
}
