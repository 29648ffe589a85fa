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

# the ports' timing rests on the clock network and on the paths between the ports and their registers;
# a new wire on the track beside one of their wires changed port arcs by up to 7.7 ps at 1.2 GHz, so
# their wires on M3 and above are fenced off by a track on each side in this session
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

set guarded {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend guarded $net
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[lsearch -exact $guarded $net] >= 0} {
        continue
      }
      lappend guarded $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          continue
        }
        # forward from an input port, back from an output port
        set ahead [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$ahead} {
          continue
        }
        foreach other [$inst getITerms] {
          set along [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$along && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
}

set fences 0
foreach net $guarded {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < 3} {
        continue
      }
      set pitch [$layer getPitch]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]
      incr fences
    }
  }
}
puts "packet route: [llength $guarded] clock and port path nets fenced by $fences obstructions"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(PACKET_RESULTS)/packet_route_drc.rpt

# the router's last count also holds the held wires that the fences overlap, which leave with this
# session; a violation that names a touched net stops the ECO
set file [open $::env(PACKET_RESULTS)/packet_route_drc.rpt]
set report [read $file]
close $file
set violations 0
set own 0
foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $report] {
  incr violations
  foreach source $sources {
    if {[string match net:* $source] && [dict exists $touched [string map {\\ ""} [string range $source 4 end]]]} {
      incr own
      break
    }
  }
}
puts "packet route: $own of the $violations violations left name a touched net"
if {$own} {
  error "packet route: $own violations on touched nets"
}

write_def $::env(PACKET_ROUTED_DEF)
