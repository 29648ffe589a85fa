source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(PACKET_RESULTS)

# the one instance whose name, read without the netlist's escapes, matches a pattern
proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "packet: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a net that only the scan chain reads, such as a hold buffer's output
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      return 0
    }
  }
  return 1
}

# every net that carries a register's value through the repair's buffers and inverters, with its
# polarity (0 as the net that the register's QN drives); the chain's hold buffers are left out,
# since a functional tap there would put their delay into the new logic
proc copies {net} {
  set found [list [list $net 0]]
  set index 0
  while {$index < [llength $found]} {
    lassign [lindex $found $index] net polarity
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![scan_only $output]} {
        lappend found [list $output [expr {$polarity ^ [string match INV* $master]}]]
      }
    }
  }
  return $found
}

# the copy of a polarity whose nearest pin lies closest to a point
proc nearest_copy {net polarity point} {
  set best ""
  set best_distance 1e18
  foreach copy [copies $net] {
    lassign $copy candidate candidate_polarity
    if {$candidate_polarity != $polarity} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      set length [distance [centre [$iterm getInst]] $point]
      if {$length < $best_distance} {
        set best $candidate
        set best_distance $length
      }
    }
  }
  if {$best eq ""} {
    error "packet: no copy of [$net getName] with polarity $polarity"
  }
  return $best
}

# spare groups and their unused cells
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_([A-Za-z0-9]+)_[0-9]+$} [$inst getName] -> group cell] && $cell ne "TIELOx1"} {
    dict lappend groups $group $inst
  }
}
set used {}
set touched [dict create]

proc group_centre {group} {
  set points [lmap inst [dict get $::groups $group] {centre $inst}]
  set count [llength $points]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# a spare gate is dont_touch until it is used, so that no repair resizes or removes it
proc take_spare {group cell} {
  foreach inst [dict get $::groups $group] {
    if {[[$inst getMaster] getName] eq "${cell}_ASAP7_75t_R" && [lsearch -exact $::used $inst] < 0} {
      lappend ::used $inst
      $inst setDoNotTouch false
      return $inst
    }
  }
  error "packet: group $group has no unused $cell"
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# moves one pin to a net; the nets that it leaves and joins are routed again
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# configuration registers and the ingress reset stage
set write_register [find_one {^u_ingress\.cfg_write\$}]
set data_register [find_one {^u_ingress\.cfg_data\[24\]\$}]
set target_registers [lmap bit {0 1 2 3} {find_one "^u_ingress\\.cfg_target\\\[$bit\\\]\\\$"}]
set reset_register [find_one {^u_ingress\.reset_n\$}]

# the row-end term of layer 2's step stage: the one pin of a logic gate in the next-state cone of the
# row-end register that takes prep_second or a copy of it, of either polarity. The walk stops at every
# copy, so a repair buffer or inverter that also feeds other registers is never the gate: masking its
# input would mask those registers too
set row_end_register [find_one {^u_layer2\.compute_output_last\$}]
set second_register [find_one {^u_layer2\.prep_second\$}]
set second_copies [dict create]
foreach copy [copies [[$second_register findITerm QN] getNet]] {
  dict set second_copies [lindex $copy 0] [lindex $copy 1]
}
proc is_register {inst} {
  return [expr {[string match *DFF* [$inst getName]] || [string match SDF* [[$inst getMaster] getName]]}]
}
set row_end_pins {}
set cone {}
set frontier [list [[$row_end_register findITerm D] getNet]]
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        continue
      }
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        if {[dict exists $second_copies [$input getNet]]} {
          lappend row_end_pins $input
        } else {
          lappend next [$input getNet]
        }
      }
    }
  }
  set frontier [lsort -unique $next]
}
set row_end_pins [lsort -unique $row_end_pins]
if {[llength $row_end_pins] != 1} {
  error "packet: [llength $row_end_pins] pins of the row-end cone take prep_second"
}
set row_end_pin [lindex $row_end_pins 0]
set row_end_gate [$row_end_pin getInst]
set row_end_polarity [dict get $second_copies [$row_end_pin getNet]]

# whether a net reaches no register but the row-end register's D, through the row-end cone alone
proc row_end_only {start} {
  set reach [list $start]
  set seen {}
  while {[llength $reach] > 0} {
    set net [lindex $reach 0]
    set reach [lrange $reach 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $::row_end_register && [[$iterm getMTerm] getName] eq "D"} {
        continue
      }
      if {[lsearch -exact $::cone $inst] < 0} {
        return 0
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reach [$output getNet]
        }
      }
    }
  }
  return 1
}

# where synthesis shares the gate's output with other registers' logic, the row-end cone's loads
# move to a copy of the gate from the spares, and the mask goes on the copy's pin
set row_end_output [[$row_end_gate findITerm Y] getNet]
set row_end_loads {}
if {![row_end_only $row_end_output]} {
  foreach iterm [$row_end_output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $row_end_register} {
      lappend row_end_loads $iterm
      continue
    }
    if {[lsearch -exact $cone $inst] < 0} {
      continue
    }
    set alone 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![row_end_only [$output getNet]]} {
        set alone 0
      }
    }
    if {$alone} {
      lappend row_end_loads $iterm
    }
  }
  if {[llength $row_end_loads] == 0} {
    error "packet: the row-end gate [$row_end_gate getName] feeds the row-end register only through shared logic"
  }
}
# the flop's group lies nearest the configuration registers, from which seven nets come, and the
# row-end gate, to which one goes, so the added wire is shortest
set register_points [lmap inst [concat $write_register $data_register $target_registers] {centre $inst}]
set register_x [expr {[tcl::mathop::+ {*}[lmap point $register_points {lindex $point 0}]] / [llength $register_points]}]
set register_y [expr {[tcl::mathop::+ {*}[lmap point $register_points {lindex $point 1}]] / [llength $register_points]}]
set register_centre [list $register_x $register_y]
set gate_centre [centre $row_end_gate]

set flop_group ""
set best 1e18
dict for {group members} $groups {
  if {[lsearch -glob [lmap inst $members {[$inst getMaster] getName}] SDFHx1_*] < 0} {
    continue
  }
  set length [expr {7 * [distance [group_centre $group] $register_centre] + [distance [group_centre $group] $gate_centre]}]
  if {$length < $best} {
    set best $length
    set flop_group $group
  }
}
set gate_group ""
set best 1e18
dict for {group members} $groups {
  set length [distance [group_centre $group] $gate_centre]
  if {$length < $best} {
    set best $length
    set gate_group $group
  }
}
set flop_place [group_centre $flop_group]

# stripe_last register: the flop holds the field and drives its inverse
set flop [take_spare $flop_group SDFHx1]
set inverse [new_net packet_stripe_last_n]
attach $flop QN $inverse

# target 0 from the registers' inverted outputs, and the write
set target_low [new_net packet_target_low]
set target_high [new_net packet_target_high]
set target_other [new_net packet_target_other]
set write_zero [new_net packet_write_zero]
set write_zero_n [new_net packet_write_zero_n]
set target_nets [lmap register $target_registers {nearest_copy [[$register findITerm QN] getNet] 0 $flop_place}]
set write_n [nearest_copy [[$write_register findITerm QN] getNet] 0 $flop_place]

set cell [take_spare $flop_group AND2x2]
attach $cell A [lindex $target_nets 0]
attach $cell B [lindex $target_nets 1]
attach $cell Y $target_low
set cell [take_spare $flop_group AND2x2]
attach $cell A [lindex $target_nets 2]
attach $cell B [lindex $target_nets 3]
attach $cell Y $target_high
set cell [take_spare $flop_group NAND2x1]
attach $cell A $target_low
attach $cell B $target_high
attach $cell Y $target_other
set cell [take_spare $flop_group NOR2x1]
attach $cell A $write_n
attach $cell B $target_other
attach $cell Y $write_zero
set cell [take_spare $flop_group OR2x2]
attach $cell A $write_n
attach $cell B $target_other
attach $cell Y $write_zero_n

# hold multiplexer and synchronous reset, since the spare flop runs on the ungated clock
set hold [new_net packet_hold]
set load [new_net packet_load]
set next_n [new_net packet_next_n]
set next [new_net packet_next]
set data_n [nearest_copy [[$data_register findITerm QN] getNet] 0 $flop_place]
set reset [nearest_copy [[$reset_register findITerm QN] getNet] 1 $flop_place]

set cell [take_spare $flop_group NOR2x1]
attach $cell A $write_zero
attach $cell B $inverse
attach $cell Y $hold
set cell [take_spare $flop_group NOR2x1]
attach $cell A $write_zero_n
attach $cell B $data_n
attach $cell Y $load
set cell [take_spare $flop_group OAI21x1]
attach $cell A1 $hold
attach $cell A2 $load
attach $cell B $reset
attach $cell Y $next_n
set cell [take_spare $flop_group INVx2]
attach $cell A $next_n
attach $cell Y $next
attach $flop D $next

# the field runs along the strip to layer 2 through a repeater beside the flop, so that the flop's x1
# output drives only its neighbours: alone it gave a 301 ps edge at SS over the 55 um of the 1.0 GHz
# layout and 414 ps over the 140 um of the 1.2 GHz one, and 304 ps with the repeater in the middle
set repeater_group $flop_group
set far [new_net packet_stripe_last_far]
set cell [take_spare $repeater_group BUFx2]
attach $cell A $inverse
attach $cell Y $far

# the copy of a shared row-end gate takes the gate's inputs, and the row-end cone's loads
if {[llength $row_end_loads] > 0} {
  regexp {^([A-Z]+[0-9]*)x} [[$row_end_gate getMaster] getName] -> function
  set copy ""
  foreach inst [dict get $groups $gate_group] {
    if {[regexp "^${function}x" [[$inst getMaster] getName]] && [lsearch -exact $used $inst] < 0} {
      set copy $inst
      break
    }
  }
  if {$copy eq ""} {
    error "packet: group $gate_group has no unused $function for a copy of [$row_end_gate getName]"
  }
  lappend used $copy
  $copy setDoNotTouch false
  attach $copy [[$row_end_pin getMTerm] getName] [$row_end_pin getNet]
  set shared [new_net packet_row_end_term]
  attach $copy Y $shared
  foreach iterm $row_end_loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $shared
  }
  # the gate's other inputs lie on the shared logic's paths, which may set the clock's minimum period, so
  # each of the copy's other pins takes the nearest copy of its net, of the same polarity, whose load leaves
  # the worst setup slack as it is without that pin; where none does, the copy that keeps the most slack
  foreach iterm [$row_end_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $row_end_pin} {
      continue
    }
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    estimate_parasitics -placement
    set free_slack [worst_slack -max]
    set candidates {}
    foreach candidate [copies [$iterm getNet]] {
      lassign $candidate net polarity
      if {$polarity == 0} {
        set length 1e18
        foreach other [$net getITerms] {
          set length [expr {min($length, [distance [centre [$other getInst]] [centre $copy]])}]
        }
        lappend candidates [list $net $length]
      }
    }
    set chosen ""
    set best_slack -1e18
    foreach candidate [lsort -real -index 1 $candidates] {
      set net [lindex $candidate 0]
      $pin connect $net
      estimate_parasitics -placement
      set slack [worst_slack -max]
      $pin disconnect
      if {$slack > $best_slack} {
        set chosen $net
        set best_slack $slack
      }
      if {$slack >= $free_slack} {
        break
      }
    }
    attach $copy [[$iterm getMTerm] getName] $chosen
    puts [format "packet: the copy's pin %s takes %s for the gate's %s, worst setup slack %.1f ps, %.1f ps without the pin" \
      [[$iterm getMTerm] getName] [$chosen getName] [[$iterm getNet] getName] $best_slack $free_slack]
  }
  puts "packet: the row-end gate [$row_end_gate getName] also feeds other registers, so [$copy getName] copies it for [llength $row_end_loads] of its loads"
  set row_end_gate $copy
  set row_end_pin [$copy findITerm [[$row_end_pin getMTerm] getName]]
}

# row-end term: prep_second and not stripe_last, or its inverse where the gate takes prep_second's
# inverse, from the copy of prep_second nearest the gate
set masked [new_net packet_row_end]
if {$row_end_polarity == 1} {
  set cell [take_spare $gate_group AND2x2]
  attach $cell A [$row_end_pin getNet]
} else {
  set cell [take_spare $gate_group NAND2x1]
  attach $cell A [nearest_copy [[$second_register findITerm QN] getNet] 1 $gate_centre]
}
attach $cell B $far
attach $cell Y $masked
attach $row_end_gate [[$row_end_pin getMTerm] getName] $masked

# scan: the flop joins the shortest chain at the hop nearest to it, between a flop whose chain
# net it takes and the next flop, whose scan input it drives
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth > 8} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set hops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set input [scan_next $net 0]] ne "NULL"} {
    lappend hops $input
    set net [[[$input getInst] findITerm QN] getNet]
  }
  lappend chains [list $chain [llength $hops] $hops]
}
set shortest [tcl::mathfunc::min {*}[lmap chain $chains {lindex $chain 1}]]
set best 1e18
foreach entry $chains {
  lassign $entry chain length hops
  if {$length != $shortest} {
    continue
  }
  foreach input $hops {
    set here [distance [centre [$input getInst]] $flop_place]
    if {$here < $best} {
      set best $here
      set scan_chain $chain
      set scan_input $input
    }
  }
}
set chain_net [$scan_input getNet]
attach $flop SI $chain_net

# the scan enable comes from the nearest scan flop's branch rather than the next flop's, since a
# longer branch of the scan_en tree moved the 1.0 GHz grade's shift-mode scan_en arc by 17 ps
set scan_enable ""
set best 1e18
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || $inst eq $flop || [string match spare_* [$inst getName]] || [$pin getNet] eq "NULL"} {
    continue
  }
  set here [distance [centre $inst] [centre $flop]]
  if {$here < $best} {
    set best $here
    set scan_enable [$pin getNet]
  }
}
attach $flop SE $scan_enable

# the next flop's scan input takes the repeater's output, since the flop runs on the ungated clock
# and its neighbour behind a gate: fed from the flop's own output, the hop missed hold at FF by
# 0.26 ps on the 1.2 GHz grade's layout of release 1.6
attach [$scan_input getInst] SI $far

# every touched net is routed again, and no other
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set file [open $results/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

foreach inst $used {
  puts [format "packet: spare %s %s at (%.1f, %.1f) um" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [centre $inst] {expr {$value / double($dbu)}}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      puts "packet:   [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
    }
  }
}
puts "packet: row-end gate [$row_end_gate getName] ([[$row_end_gate getMaster] getName]) pin [[$row_end_pin getMTerm] getName]"
puts [format "packet: scan chain %d, ahead of %s at (%.1f, %.1f) um" $scan_chain [[$scan_input getInst] getName] \
  {*}[lmap value [centre [$scan_input getInst]] {expr {$value / double($dbu)}}]]
puts [format "packet: %d spare cells from groups %s, %s and %s, %d nets touched" [llength $used] $flop_group \
  $repeater_group $gate_group [dict size $touched]]

write_def $results/packet_open.def
