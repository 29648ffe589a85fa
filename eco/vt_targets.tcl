set rvt_floor 35.0
set slvt_ceiling 25.0

proc shares {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {vt share: \d+ cells, RVT ([0-9.]+)%, LVT ([0-9.]+)%, SLVT ([0-9.]+)%} $text -> rvt lvt slvt]} {
    error "vt targets: no shares in $path"
  }
  return [list $rvt $lvt $slvt]
}

lassign $argv base_log eco_log
lassign [shares $base_log] base_rvt base_lvt base_slvt
lassign [shares $eco_log] rvt lvt slvt
puts [format "vt targets: RVT %.1f%% from %.1f%%, LVT %.1f%% from %.1f%%, SLVT %.1f%% from %.1f%%" \
  $rvt $base_rvt $lvt $base_lvt $slvt $base_slvt]

set failures {}
if {$rvt < $rvt_floor} {
  lappend failures [format "RVT under %.0f%%" $rvt_floor]
}
if {$slvt > $slvt_ceiling} {
  lappend failures [format "SLVT over %.0f%%" $slvt_ceiling]
}
if {$slvt > $base_slvt} {
  lappend failures "SLVT over the base's share"
}
if {[llength $failures]} {
  puts "vt targets: FAIL, [join $failures {, }]"
  exit 1
}
puts "vt targets: PASS"
