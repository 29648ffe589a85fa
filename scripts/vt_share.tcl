set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set limit_slvt 20.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# typical libraries only, so that the leakage is the one at TT, 25 C
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_def $::env(VT_DEF)

# shares over every standard cell but fill, taps and decap
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    error "vt share: no threshold voltage in [$master getName]"
  }
  dict incr counts $vt
  incr total
}
set shares {}
foreach vt {R L SL} name {RVT LVT SLVT} {
  dict set shares $name [expr {100.0 * [dict get $counts $vt] / $total}]
}
puts [format "vt share: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
  [dict get $shares RVT] [dict get $shares LVT] [dict get $shares SLVT]]

# leakage needs no activity; the memories' figure is the kit's typical view
with_output_to_variable report { report_power -digits 6 }
set leakage [dict create]
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value]} {
    puts $report
    error "vt share: no $group row in the power report"
  }
  dict set leakage $group $value
}
set cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
puts [format "vt share: leakage at TT, 25 C: standard cells %.1f uW, memories %.1f uW" [expr {$cells * 1e6}] \
  [expr {[dict get $leakage Macro] * 1e6}]]

if {[dict get $shares SLVT] > $limit_slvt} {
  error [format "vt share: SLVT at %.1f%% is over %.0f%%" [dict get $shares SLVT] $limit_slvt]
}
puts "vt share: PASS"
