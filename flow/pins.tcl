# every signal port at its frozen place, which follows the pin order: the feature stream over the
# ingress and layer 1, the flow stream under layer 2, and clock, reset and scan at mid-height west
set frozen [dict get $outline pin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $frozen $name]} {
    error "pins: the outline gives no place for $name"
  }
  lassign [dict get $frozen $name] edge layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
