set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# libraries, slow corner
foreach vt {R L} name {RVT LVT} {
  foreach group {SIMPLE_${name}_SS_nldm_211120 INVBUF_${name}_SS_nldm_220122 AO_${name}_SS_nldm_211120 OA_${name}_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# flops must have a scan twin, since layout swaps every DFFHQN for its SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
read_rtl -top shimla_me -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)
read_sdc -read_dir /opt/signoff $::env(SDC)

# build
synthesize -stages $out/stages
write_netlist -flat -paths $out/synth.v

# reports
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5
