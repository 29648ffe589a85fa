set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# the router rips up and moves neighbouring wires, the clock trunk too, whatever their status, so
# this session reads the layout from its DEF and turns every untouched net's wiring into special
# wiring, which the router only avoids; the touched nets' new wiring is then spliced into the layout
read_def $::env(PACKET_OPEN_DEF)
set block [ord::get_db_block]

set touched [dict create]
set file [open $::env(PACKET_TOUCHED)]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "packet route: $held nets held as special wiring, [dict size $touched] nets to route"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(PACKET_RESULTS)/packet_route_drc.rpt

write_def $::env(PACKET_ROUTED_DEF)
