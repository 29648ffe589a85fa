set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(BREAKDOWN_DEF)
set block [ord::get_db_block]

# sign-off's power of each instance on the workload, in watts
set table [open $::env(BREAKDOWN_POWER)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "power breakdown: unexpected header in $::env(BREAKDOWN_POWER)"
}
set power [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "power breakdown: unparsed line: $line"
  }
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $table

# toggle density and duty of every pin on the workload
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)
set clock_density [lindex $::so::activity(clk) 0]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc named_unit {name} {
  if {[regexp {^u_corr\.g_lane\[(\d+)\]\.} $name -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^u_sequencer\.g_lane\[(\d+)\]\.} $name]} {
    return "ingress and sequencer"
  }
  switch -regexp -- $name {
    {^u_corr\.} { return "lane pairs" }
    {^u_refbuf\.} { return "window buffer" }
    {^u_layer1\.} { return "layer 1" }
    {^u_layer2\.} { return "layer 2" }
    {^u_(ingress|sequencer)\.} { return "ingress and sequencer" }
    {^u_egress\.} { return "egress" }
    {^spare_} { return "spares" }
    {^rst_} { return "ingress and sequencer" }
  }
  return ""
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]
}

proc is_clock_cell {inst} {
  set name [plain_name $inst]
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [regexp {^clk(buf|load)} $name]}]
}

# the units that the cells behind an output net belong to, through cells without a unit's name
proc load_units {inst} {
  set units [dict create]
  set seen [dict create $inst 1]
  set front [list $inst]
  for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach driver $front {
      foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[$load getIoType] ne "INPUT" || [dict exists $seen $cell]} {
            continue
          }
          dict set seen $cell 1
          set unit [named_unit [plain_name $cell]]
          if {$unit ne ""} {
            dict incr units $unit
          } else {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $units
}

# each instance's unit and class
set sums [dict create]
set counts [dict create]
set macro_power 0.0
set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {![dict exists $power $name]} {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      continue
    }
    puts "power breakdown: no power for $name"
    incr missing
    continue
  }
  set watts [dict get $power $name]
  if {[$master isBlock]} {
    set macro_power [expr {$macro_power + $watts}]
    continue
  }
  if {[is_flop $master]} {
    set class flops
  } elseif {[is_clock_cell $inst]} {
    set class clock
  } elseif {[regexp {^(rebuffer|hold|split|input|output)\d} $name]} {
    set class buffers
  } else {
    set class logic
  }
  set unit [named_unit $name]
  if {$unit eq ""} {
    set units [load_units $inst]
    if {[dict size $units] == 1} {
      set unit [lindex [dict keys $units] 0]
    } elseif {$class eq "clock"} {
      set unit "clock trunk"
    } elseif {[dict size $units] == 0} {
      set unit "ports"
    } else {
      # a buffer that feeds several units goes to the one with most loads
      set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    }
  }
  dict set sums $unit $class [expr {[dict exists $sums $unit $class] ? [dict get $sums $unit $class] + $watts : $watts}]
  dict incr counts "$unit $class"
}
if {$missing > 0} {
  error "power breakdown: $missing instances without a power figure"
}

set order {"lane 0" "lane 1" "lane 2" "lane 3" "lane 4" "lane 5" "lane pairs" "window buffer" "layer 1" "layer 2"
  "ingress and sequencer" "egress" "spares" "ports" "clock trunk"}
foreach unit [dict keys $sums] {
  if {$unit ni $order} {
    lappend order $unit
  }
}
# buffers are the repair and hold buffers that the layout adds, logic every other cell
set classes {flops clock buffers logic}
set totals [dict create flops 0.0 clock 0.0 buffers 0.0 logic 0.0]
puts [format "power breakdown: %-22s %8s %8s %8s %8s %8s" unit flops clock buffers logic total]
foreach unit $order {
  if {![dict exists $sums $unit]} {
    continue
  }
  set line {}
  set unit_total 0.0
  foreach class $classes {
    set watts [expr {[dict exists $sums $unit $class] ? [dict get $sums $unit $class] : 0.0}]
    dict set totals $class [expr {[dict get $totals $class] + $watts}]
    set unit_total [expr {$unit_total + $watts}]
    lappend line [format %8.3f [expr {$watts * 1e3}]]
  }
  puts [format "power breakdown: %-22s %s %8.3f" $unit [join $line " "] [expr {$unit_total * 1e3}]]
}
set cells 0.0
foreach class $classes {
  set cells [expr {$cells + [dict get $totals $class]}]
}
set line {}
foreach class $classes {
  lappend line [format %8.3f [expr {[dict get $totals $class] * 1e3}]]
}
puts [format "power breakdown: %-22s %s %8.3f" "standard cells" [join $line " "] [expr {$cells * 1e3}]]
puts [format "power breakdown: memories %.3f mW" [expr {$macro_power * 1e3}]]

# every clock gate: the flops behind it, the share of cycles it is open, and how often those flops change
proc pin_density {iterm} {
  set key "[plain_name [$iterm getInst]].[[$iterm getMTerm] getName]"
  if {![info exists ::so::activity($key)]} {
    return ""
  }
  return $::so::activity($key)
}

proc flop_output_density {flop} {
  foreach iterm [$flop getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set activity [pin_density $iterm]
      if {$activity ne ""} {
        return [lindex $activity 0]
      }
    }
  }
  return 0.0
}

# the flops on a clock net, through clock buffers
proc clocked_flops {net} {
  set flops {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach clock_net $front {
      foreach iterm [$clock_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set cell [$iterm getInst]
        if {[is_flop [$cell getMaster]]} {
          lappend flops $cell
        } elseif {[regexp {^clk(buf|load)} [plain_name $cell]]} {
          foreach out [$cell getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $flops
}

set gated 0
set clocked_cycles 0.0
set changed_cycles 0.0
puts [format "gate report: %-56s %6s %7s %7s %9s" gate flops open changes flop_mW]
foreach inst [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} [$block getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [pin_density [$inst findITerm ENA]]
  if {$enable eq ""} {
    error "power breakdown: no activity on the enable of [plain_name $inst]"
  }
  set open [lindex $enable 1]
  set flops [clocked_flops [[$inst findITerm GCLK] getNet]]
  set toggles 0.0
  set watts 0.0
  foreach flop $flops {
    set toggles [expr {$toggles + [flop_output_density $flop]}]
    set watts [expr {$watts + [dict get $power [plain_name $flop]]}]
  }
  set count [llength $flops]
  incr gated $count
  # output changes per flop and open cycle, so a low figure marks flops clocked while their value stays
  set changes [expr {$count > 0 && $open > 0 ? $toggles / $clock_density * 2.0 / ($count * $open) : 0.0}]
  set clocked_cycles [expr {$clocked_cycles + $count * $open}]
  set changed_cycles [expr {$changed_cycles + $toggles / $clock_density * 2.0}]
  puts [format "gate report: %-56s %6d %7.4f %7.4f %9.4f" [plain_name $inst] $count $open $changes [expr {$watts * 1e3}]]
}

# flops on the free clock, by register
set free [dict create]
set free_count 0
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "power breakdown: no clock pin on [plain_name $inst]"
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  set behind_gate 0
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set behind_gate 1
      break
    }
    if {![regexp {^clk(buf|load)} [plain_name $cell]]} {
      break
    }
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
  if {$behind_gate} {
    continue
  }
  incr free_count
  set register [regsub {(\[\d+\])*\$.*$} [plain_name $inst] {}]
  dict lappend free $register [list [flop_output_density $inst] [dict get $power [plain_name $inst]]]
  set clocked_cycles [expr {$clocked_cycles + 1.0}]
  set changed_cycles [expr {$changed_cycles + [flop_output_density $inst] / $clock_density * 2.0}]
}
puts [format "free report: %-56s %6s %7s %9s" register flops changes flop_mW]
foreach register [lsort [dict keys $free]] {
  set toggles 0.0
  set watts 0.0
  foreach entry [dict get $free $register] {
    set toggles [expr {$toggles + [lindex $entry 0]}]
    set watts [expr {$watts + [lindex $entry 1]}]
  }
  set count [llength [dict get $free $register]]
  puts [format "free report: %-56s %6d %7.4f %9.4f" $register $count [expr {$toggles / $clock_density * 2.0 / $count}] [expr {$watts * 1e3}]]
}
puts [format "power breakdown: %d flops behind a gate, %d on the free clock; their outputs change in %.1f%% of the cycles in which they are clocked" \
  $gated $free_count [expr {100.0 * $changed_cycles / $clocked_cycles}]]

# repair and hold buffers by the pins that they feed through other buffers, so that the hold buffers
# of the shift mode's scan hops, which toggle with their flop in the functional mode, stand apart
proc load_kind {iterm} {
  set cell [$iterm getInst]
  set master [$cell getMaster]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI"} {
    return "scan hops"
  } elseif {$pin eq "SE"} {
    return "scan enable"
  } elseif {[$master isBlock]} {
    return "memory inputs"
  } elseif {[string match ICG* [$master getName]]} {
    return "clock gate enables"
  } elseif {[is_flop $master]} {
    return "flop data"
  }
  return "logic"
}

proc buffer_loads {inst} {
  set kinds [dict create]
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach buffer $front {
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        dict set kinds "output ports" 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set cell [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]] && ![is_clock_cell $cell]} {
          lappend next $cell
        } else {
          dict set kinds [load_kind $iterm] 1
        }
      }
    }
    set front $next
  }
  set kinds [dict keys $kinds]
  if {[llength $kinds] == 1} {
    return [lindex $kinds 0]
  } elseif {"scan hops" in $kinds || "scan enable" in $kinds} {
    return "scan and functional"
  }
  return "several functional"
}

set buffer_sums [dict create]
set buffer_counts [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {^(rebuffer|hold|split|input|output)\d} $name -> prefix] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set key [list $prefix [buffer_loads $inst]]
  dict set buffer_sums $key [expr {[dict exists $buffer_sums $key] ? [dict get $buffer_sums $key] + [dict get $power $name] : [dict get $power $name]}]
  dict incr buffer_counts $key
}
puts [format "buffer report: %-10s %-22s %6s %9s" buffers loads cells mW]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $buffer_sums]]] {
  puts [format "buffer report: %-10s %-22s %6d %9.4f" {*}$key [dict get $buffer_counts $key] [expr {[dict get $buffer_sums $key] * 1e3}]]
}
