set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# this corner's libraries alone, since with several loaded every arc of the model takes the slow clock to output
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $::env(DESIGN_DB)

# parasitics first, because the port budgets count from the clock's mean arrival at the registers
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(VIEW_LEVEL)_${mode}_$corner -cell_name shimla_me $::env(VIEW_LIB)
