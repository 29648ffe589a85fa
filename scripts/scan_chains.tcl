set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
set chains 8

# the next scan flop of a chain, and the inverters on the way, through buffers and inverters
proc scan_next {net chain depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return [list END 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] 0]
    }
  }
  if {$depth > 8} {
    return [list NULL 0]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      lassign [scan_next [[$inst findITerm Y] getNet] $chain [expr {$depth + 1}]] found inverters
      if {$found ne "NULL"} {
        return [list $found [expr {$inverters + [string match INV* $master]}]]
      }
    }
  }
  return [list NULL 0]
}

# each scan flop stores its SI and drives the chain from QN, so it inverts once
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  while {1} {
    lassign [scan_next $net $chain 0] next inverters
    set inverted [expr {($inverted + $inverters) % 2}]
    if {$next eq "END" || $next eq "NULL"} {
      break
    }
    incr length
    set inverted [expr {1 - $inverted}]
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "END"} {
    error "scan chains: chain $chain ends after $length flops without reaching scan_out\[$chain\]"
  }
  lappend lengths $length
  lappend inversions $inverted
  puts "scan chains: chain $chain holds $length flops, inverted $inverted"
}

set file [open $::env(SCAN_CHAINS) w]
puts $file "localparam int CHAIN_LENGTH \[$chains\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTED \[$chains\] = '{[join $inversions {, }]};"
close $file
