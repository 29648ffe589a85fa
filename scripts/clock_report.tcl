set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set limit_insertion 450.0
set limit_unit_skew 30.0
set limit_port_spread 30.0
set limit_gated 90.0
set failures 0

proc fail {message} {
  puts "clock report: FAIL $message"
  incr ::failures
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# slow corner only
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
  error "clock report: a routed layout needs its extraction in CLOCK_SPEF"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# late arrival of the rising edge at every register and memory, clock gates aside
set arrival [dict create]
set memories [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  dict set arrival [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]
  if {[string match fakeram* $cell]} {
    dict set memories [get_full_name [$pin instance]] 1
  }
}
set times [dict values $arrival]
set insertion [tcl::mathfunc::max {*}$times]
puts [format "clock report: insertion at SS %.1f to %.1f ps over %d sinks" [tcl::mathfunc::min {*}$times] $insertion [llength $times]]
if {$insertion > $limit_insertion} {
  fail [format "insertion of %.1f ps is over %.0f ps" $insertion $limit_insertion]
}

# skew within each unit; each lane, each bank and each group of spare flops counts as a unit of its own
set units [dict create]
dict for {name time} $arrival {
  if {![regexp {^(u_corr\.g_lane\[[0-9]+\]|u_refbuf\.g_bank\[[0-9]+\]|u_[a-z0-9_]+|spare_[a-z0-9]+)} $name -> unit]} {
    set unit top
  }
  dict lappend units $unit $name
}
foreach unit [lsort [dict keys $units]] {
  set names [lsort -real -command {apply {{a b} {expr {[dict get $::arrival $a] < [dict get $::arrival $b] ? -1 : 1}}}} [dict get $units $unit]]
  set first [lindex $names 0]
  set last [lindex $names end]
  set skew [expr {[dict get $arrival $last] - [dict get $arrival $first]}]
  puts [format "clock report: unit %-20s %5d sinks, skew %5.1f ps, from %s to %s" $unit [llength $names] $skew $first $last]
  if {$skew > $limit_unit_skew} {
    fail [format "skew in %s of %.1f ps is over %.0f ps" $unit $skew $limit_unit_skew]
  }
}

# port registers against the mean arrival of the flops
set flops {}
dict for {name time} $arrival {
  if {![dict exists $memories $name]} {
    lappend flops $time
  }
}
set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
set ports [dict create]
foreach port [all_inputs -no_clocks] {
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set ports [get_full_name [$pin instance]] 1
  }
}
foreach port [all_outputs] {
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    dict set ports [get_full_name [$pin instance]] 1
  }
}
set low 0.0
set high 0.0
set count 0
foreach name [dict keys $ports] {
  if {![dict exists $arrival $name]} {
    continue
  }
  set offset [expr {[dict get $arrival $name] - $mean}]
  set low [expr {min($low, $offset)}]
  set high [expr {max($high, $offset)}]
  incr count
}
puts [format "clock report: %d port registers from %+.1f to %+.1f ps about the mean arrival of %.1f ps" $count $low $high $mean]
if {-$low > $limit_port_spread || $high > $limit_port_spread} {
  fail [format "port registers lie over %.0f ps from the mean" $limit_port_spread]
}

# flops behind a clock gate, found by walking up the clock net through buffers and inverters; spare
# flops hang on the ungated tree and are left out until an ECO uses one, whose scan input then
# leaves the spare tie
set gated 0
set total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {[string match spare_* [$inst getName]] && ($scan_net eq "NULL" || [string match spare_*_tie [$scan_net getName]])} {
    continue
  }
  incr total
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      incr gated
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}
set share [expr {100.0 * $gated / $total}]
puts [format "clock report: %d of %d flops (%.1f%%) behind a clock gate" $gated $total $share]
if {$share < $limit_gated} {
  fail [format "%.1f%% of the flops are gated, under %.0f%%" $share $limit_gated]
}

if {$failures} {
  error "clock report: $failures failures"
}
puts "clock report: PASS"
