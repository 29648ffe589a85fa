set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PACKET_DEF)

set results $::env(PACKET_RESULTS)
write_db $results/6_final.odb
# the netlist holds logic only, without fill, taps and decap
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $results/6_final.v
