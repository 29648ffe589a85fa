run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01-standin-flow,2026-12-19,5651364,placement,34.2,0,,,,7988
02-first-rtl-placement,2026-12-19,e5f28e1,placement,62.6,0,,,,9773
03-first-clock-tree,2026-12-19,e5f28e1,clock tree,20.5,0,10.0,,,10056
