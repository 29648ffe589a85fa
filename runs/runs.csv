run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
01-standin-flow,2026-12-19,5651364,placement,34.2,0,,,,7988
02-first-rtl-placement,2026-12-19,e5f28e1,placement,62.6,0,,,,9773
03-first-clock-tree,2026-12-19,e5f28e1,clock tree,20.5,0,10.0,,,10056
04-six-lane-placement,2026-12-19,7429ead,placement,13.9,0,,,,13001
05-six-lane-clock-tree,2026-12-19,7429ead,clock tree,30.5,0,9.9,,,
06-six-lane-route,2026-12-19,7429ead,detailed route (sign-off timing),61.9,0,9.7,0,0,
07-ir-landing,2026-12-19,543972f,detailed route (IR),,,,0,0,
08-first-signoff,2026-12-20,543972f,sign-off,41.4,0,9.6,0,0,13377
09-signoff-pass,2026-12-20,45682f9,sign-off,110.5,0,9.8,0,0,13448
10-vt-recovery,2026-12-20,d325430,sign-off (ECO),24.4,0,10.0,0,0,13384
11-final-rtl-signoff,2026-12-20,740c1f5,sign-off,52.2,0,10.1,0,0,13382
13-eco-signoff,2026-12-20,740c1f5,sign-off (ECO),21.9,0,10.1,0,0,13382
14-clock-balance,2026-12-20,0e09592,sign-off,13.3,0,4.0,0,0,13295
15-eco-signoff,2026-12-20,0e09592,sign-off (ECO),12.9,0,4.0,0,0,13295
16-routed-hold,2026-12-20,53e1e09,sign-off,13.4,0,12.5,0,0,13369
16-routed-hold-eco,2026-12-20,53e1e09,sign-off (ECO),13.0,0,13.2,0,0,13369
17-first-clean,2026-12-20,6c45de1,sign-off (error: record with release; scan and four-state checks failed),,,,0,,13295
17-record,2026-12-20,6de6301,sign-off (record),11.0,0,9.3,0,0,13295
17-record-eco,2026-12-20,6de6301,sign-off (record ECO),11.8,0,9.3,0,0,13295
17-release,2026-12-20,a2c3cbb,sign-off (release),11.0,0,9.3,0,0,13295
17-release-eco,2026-12-20,a2c3cbb,sign-off (release ECO),11.8,0,9.3,0,0,13295
17-ci,2026-12-20,68a7837,ci (placement),27.7,0,,,,13007
