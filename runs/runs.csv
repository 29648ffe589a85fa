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
18-lane-power,2026-12-20,working tree,sign-off (power; slack failed on shift hold),44.0,0,-38.6,,,12805
19-scan-enable,2026-12-20,working tree,"sign-off (power, slack, electrical)",18.7,0,9.8,,,12803
20a-requantizer,2026-12-20,working tree,"sign-off (power, slack)",23.7,0,9.0,,,12737
20b-shift-copy,2026-12-20,working tree,"sign-off (power, slack)",35.1,0,9.2,,,12795
20c-power-recovery,2026-12-20,working tree,"sign-off (power, slack)",73.5,0,9.5,,,12792
20d-tree-area,2026-12-20,working tree,"sign-off (power, slack)",25.6,0,9.7,,,12998
20e-tree-count,2026-12-20,working tree,"sign-off (power, slack)",24.1,0,8.5,,,12946
21f-radix4-current,2026-12-20,working tree,"sign-off (power, slack)",25.1,0,10.0,,,12855
21g-radix4-layers,2026-12-20,working tree,"sign-off (rtl, power, slack)",39.9,0,9.5,,,12919
21h-radix4-reference,2026-12-20,working tree,"sign-off (rtl, power, slack, electrical)",20.0,0,9.8,,,12900
21i-failing-paths,2026-12-20,working tree,"sign-off (rtl, power, slack, electrical)",29.3,0,9.6,,,12948
21j-all-cells,2026-12-20,working tree,sign-off (power),,,,,,12935
22-record,2026-12-20,4381a7e,sign-off (record; power goal open),29.3,0,9.6,0,0,12948
22-record-eco,2026-12-20,4381a7e,sign-off (record ECO; power goal open),24.8,0,9.6,0,0,12948
22-release,2026-12-20,cd09147,sign-off (release; power goal failed),29.3,0,9.6,0,0,12948
22-release-eco,2026-12-20,cd09147,sign-off (release ECO; power goal failed),24.8,0,9.6,0,0,12948
23a-layer1-pairs,2026-12-20,d9986a1,sign-off (power and slack),22.2,0,9.0,,,
23b-current-pixel,2026-12-20,57af842,sign-off (power and slack),21.5,0,9.7,,,
23c-half-flag,2026-12-20,2898fb6,sign-off (power and slack),35.1,0,9.7,,,
24d-chains-by-gate,2026-12-20,08280c3,sign-off (power and slack),24.5,0,11.8,,,
24e-planned-tree,2026-12-20,fe53ff1,sign-off (power and slack),36.5,0,11.2,,,
24-stability-moved-spares,2026-12-20,9924228 with the spares one row higher,sign-off (power and slack),34.4,0,11.3,,,
25-record,2026-12-20,9924228,sign-off (record; goals failed on the stale pending row),36.5,0,11.2,0,0,12833
25-record-eco-first,2026-12-20,9924228,sign-off (record ECO; frozen failed on SLVT swaps; stopped),,,,,,
25-record-eco,2026-12-20,a3ec5f1,sign-off (record ECO; goals failed on the stale pending row),23.5,0,11.2,0,0,12833
25-release,2026-12-20,3631af9,sign-off (release; SIGNOFF PASS),36.5,0,11.2,0,0,12833
25-release-eco,2026-12-20,3631af9,sign-off (release ECO; SIGNOFF PASS),23.5,0,11.2,0,0,12833
26-timing-picture-1200,2026-12-20,e455b9c,sign-off slack and clocks (1.2 GHz; clock slew failed at 61 ps),19.8,0,9.7,0,0,
27-slvt-swaps,2026-12-20,8eda4ce,ECO with SLVT swaps (frozen only; logic failed on sign-off's fault),,,,,,
28-ir-grid,2026-12-20,ce102dd,route and sign-off ir (release 1.2's netlist; 0.856% at 1.2 GHz),20.3,0,9.7,0,0,
29-grade-power,2026-12-20,865abc1,sign-off slack and power (1.2 GHz; 19.14 mW),21.5,0,11.4,0,0,
30-branch-delay-tree,2026-12-20,75e1228,route (flow's estimate on release 1.2; not taken: 922 delay buffers on release 1.3),17.8,0,11.0,,0,
31-egress-skid,2026-12-20,1c74a50,placement (1.2 GHz; flow_tready +178.8 ps),,,,,,
32-release,2026-12-21,e65ba93,sign-off (release 1.0 GHz; SIGNOFF PASS),48.3,0,11.8,0,0,12855
32-release-eco,2026-12-21,e65ba93,sign-off (release 1.0 GHz ECO; SIGNOFF PASS),23.8,0,11.8,0,0,12855
32-release-1200,2026-12-21,e65ba93,sign-off (release 1.2 GHz; SIGNOFF PASS; clock report missed),15.5,0,9.2,0,0,12949
32-release-1200-eco,2026-12-21,e65ba93,sign-off (release 1.2 GHz ECO; SIGNOFF PASS; clock report missed),15.5,0,9.2,0,0,12949
33-packet-eco,2026-12-21,ce8a4d8,packet ECO on the 1.0 GHz leakage recovery layout (24 nets rerouted; record run),24.7,0,10.5,0,0,12855
33-packet-eco-1200,2026-12-21,ce8a4d8,packet ECO on the 1.2 GHz leakage recovery layout (24 nets rerouted; record run; clock report missed),15.7,0,9.2,0,0,12949
34-release,2026-12-21,22d860f,sign-off (release 1.0 GHz; SIGNOFF PASS),48.3,0,11.8,0,0,12855
34-release-eco,2026-12-21,22d860f,sign-off (release 1.0 GHz ECO; SIGNOFF PASS),23.8,0,11.8,0,0,12855
34-release-1200,2026-12-21,22d860f,sign-off (release 1.2 GHz; SIGNOFF PASS; clock report missed),15.5,0,9.2,0,0,12949
34-release-1200-eco,2026-12-21,22d860f,sign-off (release 1.2 GHz ECO; SIGNOFF PASS; clock report missed),15.5,0,9.2,0,0,12949
34-release-packet,2026-12-21,22d860f,sign-off (release 1.0 GHz packet ECO; SIGNOFF PASS; views compare passed),23.8,0,11.8,0,0,12855
34-release-1200-packet,2026-12-21,22d860f,sign-off (release 1.2 GHz packet ECO; SIGNOFF PASS; clock report missed; views compare passed),15.5,0,9.2,0,0,12949
35-lanes4-first-layout,2026-12-21,939760e,sign-off (four-lane derivative's first layout; goals failed on cell power 11.293 mW; clock report missed in layer 2),53.6,0,9.9,0,0,9745
36-lanes4-power,2026-12-21,ae41bff,sign-off equiv power goals and slack (three clock-gating changes; cell power 11.145 mW),47.9,0,10.4,,,
37-lanes4-clock-spread,2026-12-21,60d5f05,routed (clock tries; layer 2 spread 36.7 to 20.9 and back to 35.0 ps),34.8,0,10.5,0,0,
38-release,2026-12-21,d753865,sign-off (release 1.0 GHz block; SIGNOFF PASS; layouts equal release 1.4),48.3,0,11.8,0,0,12855
38-release-eco,2026-12-21,d753865,sign-off (release 1.0 GHz ECO; SIGNOFF PASS),23.8,0,11.8,0,0,12855
38-release-packet,2026-12-21,d753865,sign-off (release 1.0 GHz packet ECO; SIGNOFF PASS; views compare passed),23.8,0,11.8,0,0,12855
38-release-1200,2026-12-21,d753865,sign-off (release 1.2 GHz block; SIGNOFF PASS; clock report missed),15.5,0,9.2,0,0,12949
38-release-1200-eco,2026-12-21,d753865,sign-off (release 1.2 GHz ECO; SIGNOFF PASS; clock report missed),15.5,0,9.2,0,0,12949
38-release-1200-packet,2026-12-21,d753865,sign-off (release 1.2 GHz packet ECO; SIGNOFF PASS; clock report missed; views compare passed),15.5,0,9.2,0,0,12949
38-release-4lane,2026-12-21,d753865,sign-off (release four-lane derivative block; SIGNOFF FAIL on cell power 11.09 mW; clock report missed),45.5,0,10.5,0,0,9743
38-release-4lane-eco,2026-12-21,d753865,sign-off (release four-lane derivative ECO; SIGNOFF PASS; clock report missed),25.1,0,10.5,0,0,9743
39-release-rebuild,2026-12-21,a9a8392,sign-off (release 1.0 GHz block on a new machine; SIGNOFF PASS; lock checked in the run),48.3,0,11.8,0,0,12855
39-release-rebuild-eco,2026-12-21,a9a8392,sign-off (release 1.0 GHz ECO; SIGNOFF PASS),23.8,0,11.8,0,0,12855
39-release-rebuild-packet,2026-12-21,a9a8392,sign-off (release 1.0 GHz packet ECO; SIGNOFF PASS; views compare passed),23.8,0,11.8,0,0,12855
39-release-rebuild-1200,2026-12-21,a9a8392,sign-off (release 1.2 GHz block; SIGNOFF PASS; clock report missed),15.5,0,9.2,0,0,12949
39-release-rebuild-1200-eco,2026-12-21,a9a8392,sign-off (release 1.2 GHz ECO; SIGNOFF PASS; clock report missed),15.5,0,9.2,0,0,12949
39-release-rebuild-1200-packet,2026-12-21,a9a8392,sign-off (release 1.2 GHz packet ECO; SIGNOFF PASS; clock report missed; views compare passed),15.5,0,9.2,0,0,12949
39-release-rebuild-4lane,2026-12-21,a9a8392,sign-off (release four-lane derivative block; SIGNOFF FAIL on cell power 11.09 mW; clock report missed),45.5,0,10.5,0,0,9743
39-release-rebuild-4lane-eco,2026-12-21,a9a8392,sign-off (release four-lane derivative ECO; SIGNOFF PASS; clock report missed),25.1,0,10.5,0,0,9743
40-clock-structure,2026-12-21,b4a60f3,routed (clock structure tries; worst unit 23.0 ps on the derivative and 26.6 ps at 1.2 GHz; derivative RTL before the reset change 20.6 ps),35.1,0,10.6,0,0,
41-release-1200,2026-12-21,b4a60f3,sign-off (release 1.2 GHz block; SIGNOFF PASS; clock report passed),17.7,0,10.8,0,0,
41-release-1200-eco,2026-12-21,b4a60f3,sign-off (release 1.2 GHz ECO; SIGNOFF PASS; clock report passed),17.7,0,10.8,0,0,
41-release-1200-packet,2026-12-21,b4a60f3,sign-off (release 1.2 GHz packet ECO; SIGNOFF FAIL on hold at FF -0.26 ps; views compare passed),17.6,0,-0.26,0,0,
41-release-4lane,2026-12-21,b4a60f3,sign-off (release four-lane derivative block; SIGNOFF FAIL on cell power 11.425 mW; clock report passed),35.1,0,10.6,0,0,
41-release-4lane-eco,2026-12-21,b4a60f3,sign-off (release four-lane derivative ECO; SIGNOFF FAIL on cell power 11.327 mW; clock report passed),24.2,0,10.6,0,0,
42-reset-ingress,2026-12-22,1c99bcc,routed (ingress reset mend; record runs of all eight configurations; 1.0 GHz packet layout figures given),24.6,0,9.9,0,0,
43-release,2026-12-22,af9de37,sign-off (release 1.0 GHz block; SIGNOFF PASS; clock report passed),44.7,0,10.6,0,0,
43-release-eco,2026-12-22,af9de37,sign-off (release 1.0 GHz ECO; SIGNOFF PASS; clock report passed),24.6,0,10.6,0,0,
43-release-packet,2026-12-22,af9de37,sign-off (release 1.0 GHz packet ECO; SIGNOFF PASS; views compare passed),24.6,0,9.9,0,0,
43-release-1200,2026-12-22,af9de37,sign-off (release 1.2 GHz block; SIGNOFF PASS; clock report passed),31.5,0,10.9,0,0,
43-release-1200-eco,2026-12-22,af9de37,sign-off (release 1.2 GHz ECO; SIGNOFF PASS; clock report passed),23.6,0,10.9,0,0,
43-release-1200-packet,2026-12-22,af9de37,sign-off (release 1.2 GHz packet ECO; SIGNOFF PASS; views compare failed on the minimum clock period at SS),13.5,0,10.9,0,0,
43-release-4lane,2026-12-22,af9de37,sign-off (release four-lane derivative block; SIGNOFF FAIL on cell power 11.524 mW; clock report passed),53.4,0,12.3,0,0,
43-release-4lane-eco,2026-12-22,af9de37,sign-off (release four-lane derivative ECO; SIGNOFF FAIL on cell power 11.419 mW; clock report passed),22.9,0,12.3,0,0,
44-release,2026-12-22,52b2e0f,sign-off (release 1.0 GHz block; SIGNOFF PASS; clock report passed),44.7,0,10.6,0,0,
44-release-eco,2026-12-22,52b2e0f,sign-off (release 1.0 GHz ECO; SIGNOFF PASS; clock report passed),24.6,0,10.6,0,0,
44-release-packet,2026-12-22,52b2e0f,sign-off (release 1.0 GHz packet ECO; SIGNOFF PASS; views compare passed),24.6,0,9.9,0,0,
44-release-1200,2026-12-22,52b2e0f,sign-off (release 1.2 GHz block; SIGNOFF PASS; clock report passed),31.5,0,10.9,0,0,
44-release-1200-eco,2026-12-22,52b2e0f,sign-off (release 1.2 GHz ECO; SIGNOFF PASS; clock report passed),23.6,0,10.9,0,0,
44-release-1200-packet,2026-12-22,52b2e0f,sign-off (release 1.2 GHz packet ECO; SIGNOFF PASS; views compare passed),23.6,0,10.9,0,0,
44-release-4lane,2026-12-22,52b2e0f,sign-off (release four-lane derivative block; SIGNOFF FAIL on cell power 11.524 mW; clock report passed),53.4,0,12.3,0,0,
44-release-4lane-eco,2026-12-22,52b2e0f,sign-off (release four-lane derivative ECO; SIGNOFF FAIL on cell power 11.419 mW; clock report passed),22.9,0,12.3,0,0,
