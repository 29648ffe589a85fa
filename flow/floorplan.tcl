source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes $::env(LANES)

# cell and memory area, with every flop counted at the size of its scan twin
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline: a 4:1 die at 54% utilization of the core, which is inset by four rows
set utilization 0.54
set margin 1.08
set core_area [expr {($cell_area + $memory_area) / $utilization}]
set die_height [expr {(10 * $margin + sqrt(100 * $margin ** 2 - 16 * (4 * $margin ** 2 - $core_area))) / 8}]
set die_height [expr {round(($die_height - 2 * $margin) / 0.27) * 0.27 + 2 * $margin}]
set die_width [expr {round(4 * $die_height / 0.054) * 0.054}]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "floorplan: cells %.0f um2, memories %.0f um2, die %.3f x %.3f um" $cell_area $memory_area $die_width $die_height]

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

# regions from west to east, each as wide as its planned cells and its memories need
set bank_area [expr {16.72 * 42.0}]
set weight_area [expr {16.72 * 21.6}]
set planned [dict create west 9000 pair0 9500 middle 22000]
for {set pair 1} {$pair < $pairs} {incr pair} {
  dict set planned pair$pair [expr {$lanes - 2 * $pair >= 2 ? 9500 : 4750}]
}
set memories [dict create west $bank_area pair0 [expr {2 * $bank_area}] middle [expr {$pairs * $weight_area}]]
for {set pair 1} {$pair < $pairs} {incr pair} {
  dict set memories pair$pair [expr {($lanes - 2 * $pair >= 2 ? 2 : 1) * $bank_area}]
}
set order [list west pair0 middle]
for {set pair 1} {$pair < $pairs} {incr pair} {
  lappend order pair$pair
}
set planned_total [tcl::mathop::+ {*}[dict values $planned]]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set x [lindex $core 0]
set region {}
foreach name $order {
  set share [expr {([dict get $planned $name] * $cell_area / $planned_total + [dict get $memories $name]) / ($cell_area + $memory_area)}]
  set width [expr {$share * $core_width}]
  dict set region $name [dict create from $x to [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
dict set region [lindex $order end] to [lindex $core 2]

# memories sit on the south edge, MY turns the pin edge east, and 14 um of rows and both keep-outs
# separate neighbours, so that the rows between them get taps
set halo 2.16
set rows_beside [expr {14.04 + 2 * $halo}]
set south [lindex $core 1]

# columns from west to east: names, orientation and the wanted west edge
set columns {}

# layer 2: the line buffer faces east into layer 2, with rows to its west for the west pins
lappend columns [list $line MY [expr {[dict get $region west from] + $rows_beside}]]

# bank pairs face each other across their lanes; an odd last bank faces west
for {set pair 0} {$pair < $pairs} {incr pair} {
  set span [dict get $region pair$pair]
  set even [lindex $banks [expr {2 * $pair}]]
  set odd [lindex $banks [expr {2 * $pair + 1}]]
  set east_edge [expr {$pair == $pairs - 1 ? [lindex $core 2] : [dict get $span to] - $rows_beside}]
  if {$odd ne ""} {
    lappend columns [list [list $even] MY [dict get $span from]]
    lappend columns [list [list $odd] R0 [expr {$east_edge - 16.72}]]
  } else {
    lappend columns [list [list $even] R0 [expr {$east_edge - 16.72}]]
  }
  if {$pair == 0} {
    lappend columns [list $weights MY [expr {[dict get $region middle from] + $rows_beside}]]
  }
}

set previous -1e9
foreach column $columns {
  lassign $column names orientation x
  set x [expr {max($x, $previous + $rows_beside)}]
  set x [expr {round($x / 0.054) * 0.054}]
  if {$x + 16.72 > [lindex $core 2] + 0.01} {
    error "floorplan: [lindex $names 0] does not fit east of [format %.2f $previous] um"
  }
  set y $south
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + [[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
  }
  set previous [expr {$x + 16.72}]
}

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
