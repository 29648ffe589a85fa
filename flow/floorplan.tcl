source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

source $::env(FLOW_DIR)/outline.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes $::env(LANES)

# the outline is frozen, because the SoC floorplan reserves this strip, its memory places and its
# pin order; the plan derives it from 54% utilization at six lanes
set outline [outline_read $::env(OUTLINE)]
lassign [dict get $outline die] die_width die_height
set core [dict get $outline core]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

scan_swap_flops

# memories by query: the line buffer by name, the banks and weight memories in index order
set line {}
set banks {}
set weights {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    lappend weights [$inst getName]
  } elseif {$master eq "fakeram_256x64" && [string match $::env(LINE_BUFFER) [$inst getName]]} {
    lappend line [$inst getName]
  } elseif {$master eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set weights [lsort -dictionary $weights]
set pairs [expr {($lanes + 1) / 2}]
if {[llength $line] != 1 || [llength $banks] != $lanes || [llength $weights] != $pairs} {
  error "floorplan: found [llength $line] line buffer, [llength $banks] banks, [llength $weights] weight memories for $lanes lanes"
}

# cell area by the rows that it goes to: lanes to their bank pair's channel, layer 2 and the
# egress to the rows east of the line buffer, everything else to the middle
set units [dict create layer2 0.0 middle 0.0]
for {set pair 0} {$pair < $pairs} {incr pair} {
  dict set units channel$pair 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_corr\.g_lane\\?\[([0-9]+)} $name -> lane]} {
    set unit channel[expr {$lane / 2}]
  } elseif {[regexp {^u_(layer2|egress)\.} $name]} {
    set unit layer2
  } else {
    set unit middle
  }
  dict set units $unit [expr {[dict get $units $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: cells %.0f um2 in a die of %.3f x %.3f um" [tcl::mathop::+ {*}[dict values $units]] $die_width $die_height]

# memories at their frozen places, by role and index
set places [dict get $outline memory]
foreach role {line bank weight} names [list $line $banks $weights] {
  if {![dict exists $places $role] || [dict size [dict get $places $role]] != [llength $names]} {
    error "floorplan: the outline places no [llength $names] memories of role $role"
  }
  foreach name $names index [lsearch -all $names *] {
    lassign [dict get $places $role $index] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# the strip from west to east as memory columns and runs of rows; a bank pair faces across its
# lanes' channel, and the weight memories stand back to back with bank 1 and face layer 1
set strip {}
lappend strip [list rows west]
lappend strip [list column $line]
lappend strip [list rows layer2]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set even [lindex $banks [expr {2 * $pair}]]
  set odd [lindex $banks [expr {2 * $pair + 1}]]
  lappend strip [list column [list $even]]
  lappend strip [list rows channel$pair]
  if {$odd ne ""} {
    lappend strip [list column [list $odd]]
  }
  if {$pair == 0} {
    lappend strip [list column $weights]
    lappend strip [list rows middle]
  }
}

proc box_um {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# each run of rows spans the gap between the memory columns beside it
set span [dict create]
set last [expr {[llength $strip] - 1}]
foreach item $strip index [lsearch -all $strip *] {
  lassign $item kind what
  if {$kind ne "rows"} {
    continue
  }
  set from [lindex $core 0]
  set to [lindex $core 2]
  if {$index > 0} {
    set from [lindex [box_um [lindex $strip $index-1 1 0]] 2]
  }
  if {$index < $last} {
    set to [lindex [box_um [lindex $strip $index+1 1 0]] 0]
  }
  dict set span $what [list $from $to]
  puts [format "floorplan: rows %s from %.1f to %.1f um" $what $from $to]
}

# each unit's cells must fit its runs of rows and the rows above its memory columns at the
# density that the plan allows, or the netlist has outgrown the frozen outline
set halo 2.16
set width 16.72
set density_limit 0.70
set height [expr {[lindex $core 3] - [lindex $core 1]}]
set bank_height [lindex [box_um [lindex $banks 0]] 3]
set weight_height [lindex [box_um [lindex $weights end]] 3]
proc run_width {span name} {
  lassign [dict get $span $name] from to
  return [expr {$to - $from}]
}
set capacity [dict create \
  layer2 [expr {([run_width $span west] + [run_width $span layer2]) * $height + $width * ($height - $bank_height - $halo)}] \
  middle [expr {[run_width $span middle] * $height + $width * ($height - $weight_height - $halo)}]]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set count [expr {$lanes - 2 * $pair >= 2 ? 2 : 1}]
  dict set capacity channel$pair [expr {[run_width $span channel$pair] * $height + $count * $width * ($height - $bank_height - $halo)}]
}
set crowded 0
dict for {unit area} $units {
  set density [expr {$area / [dict get $capacity $unit]}]
  puts [format "floorplan: %s cells %.0f um2 stand %.0f%% of their rows" $unit $area [expr {100 * $density}]]
  if {$density > $density_limit} {
    incr crowded
  }
}
if {$crowded} {
  error [format "floorplan: %d units exceed the density of %.0f%% in the frozen outline" $crowded [expr {100 * $density_limit}]]
}

# fences for the first global placement: each lane with its bank's registers and holding
# register in its half of the channel and above its bank, layer 2 and the egress west of bank 0,
# and everything else in the middle; placement lifts them once the units stand where the plan
# puts them, since the builders of the clock tree and repair cannot use fenced rows
proc fence {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: fence $name holds [llength $insts] cells"
}

set members [dict create west {} middle {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(u_corr\.g_lane|u_refbuf\.g_bank|u_ingress\.g_hold)\\?\[([0-9]+)} $name -> unit lane]} {
    dict lappend members lane$lane $inst
  } elseif {[regexp {^u_(layer2|egress)\.} $name]} {
    dict lappend members west $inst
  } else {
    dict lappend members middle $inst
  }
}

set south [lindex $core 1]
set top [lindex $core 3]
for {set pair 0} {$pair < $pairs} {incr pair} {
  lassign [dict get $span channel$pair] from to
  set middle_x [expr {($from + $to) / 2}]
  set even [expr {2 * $pair}]
  set odd [expr {2 * $pair + 1}]
  lassign [box_um [lindex $banks $even]] ex0 ey0 ex1 ey1
  if {$odd == $lanes} {
    fence lane$even [list [list $from $south $to $top] [list $from [expr {$ey1 + $halo}] $ex1 $top]] [dict get $members lane$even]
    continue
  }
  lassign [box_um [lindex $banks $odd]] ox0 oy0 ox1 oy1
  fence lane$even [list [list $from $south $middle_x $top] [list $ex0 [expr {$ey1 + $halo}] $middle_x $top]] \
    [dict get $members lane$even]
  fence lane$odd [list [list $middle_x $south $to $top] [list $middle_x [expr {$oy1 + $halo}] $ox1 $top]] \
    [dict get $members lane$odd]
}
lassign [box_um [lindex $banks 0]] bx0 by0 bx1 by1
fence west [list [list [lindex $core 0] $south $bx0 $top]] [dict get $members west]
lassign [box_um [lindex $weights end]] wx0 wy0 wx1 wy1
lassign [dict get $span middle] from to
fence middle [list [list $from $south $to $top] [list $wx0 [expr {$wy1 + $halo}] $wx1 $top]] [dict get $members middle]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps, with rows cut 2 um around each memory
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/pins.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
report_design_area
