# hold on the extracted routes in both modes, to 8 ps, since the global routes' estimate left single
# scan hops 6 ps short of their margin and the SoC's flat timing may read hold a few ps worse
set rcx_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
repair_routed_timing -hold_margin 8 -skip_design -extract_args $rcx_args
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC)
repair_routed_timing -hold_margin 8 -skip_design -extract_args $rcx_args
read_sdc $::env(SDC)
