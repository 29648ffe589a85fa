set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# timing views, slow for setup and fast for hold
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

# design
if {[info exists ::env(DESIGN_DB)]} {
  read_db $::env(DESIGN_DB)
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design shimla_me
}

# the same cells are barred as in synthesis, flops and clock gates stay in RVT, and SLVT is freed only for timing repair
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set sequential {DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set slvt {*_ASAP7_75t_SL}
set_dont_use $barred
set_dont_use $sequential
set_dont_use $slvt

read_sdc $::env(SDC)

# parasitics estimate, from the platform's wire values unless the flow names its own
if {[info exists ::env(SET_RC_TCL)]} {
  source $::env(SET_RC_TCL)
} else {
  source $platform/setRC.tcl
}

# setup repair sizes and buffers the cells of failing paths without a change of threshold voltage;
# the repair of a few cells at a time, which release 1.2 used so that resizing for slack would not
# take thousands of cells on met paths to LVT and SLVT (run 21), made no move at all once its worst
# ends were clock gate enables behind long wires, at 1.2 GHz (run 26) and on release 1.3's netlist
# at 1.0 GHz (-100.3 ps)
proc repair_setup {} {
  repair_timing -setup -skip_vt_swap
}
