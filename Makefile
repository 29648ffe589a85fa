THREADS ?= 8
# the lane count is the RTL's default, so the flow and the design agree
LANES ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/shimla_me.sv)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the speed grade: LEVEL=shimla_me (1.0 GHz) or LEVEL=shimla_me_1200, one top module and RTL for both
DESIGN := shimla_me
LEVEL ?= $(DESIGN)
LEVELS := shimla_me shimla_me_1200
RESULTS := build/$(LEVEL)

# the functional period in ps, from the grade's locked limits; the constraints read it
CLOCK_PERIOD := $(shell python3 -c 'import sys, tomllib; clocks = tomllib.load(open(sys.argv[1], "rb"))["timing"]["clock"]; \
  print(round(1000 * [clock["period_ns"] for clock in clocks if "func" in clock["modes"]][0]))' signoff/$(LEVEL).limits.toml)
ifeq ($(CLOCK_PERIOD),)
$(error no functional period in signoff/$(LEVEL).limits.toml)
endif
export CLOCK_PERIOD
LOGS := $(RESULTS)/logs
SYNTH_DIR := $(abspath $(RESULTS)/synth)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
PIN_ORDER := flow/$(DESIGN).pins
OUTLINE := flow/$(DESIGN).outline
LINE_BUFFER ?= *line*

# the four-lane derivative sets its own lane count, RTL copy and outline
include derivative/lanes4.mk

include tools/tools.mk

export PLATFORM_DIR LANES RESULTS LINE_BUFFER
export FLOW_DIR := flow
export PIN_ORDER OUTLINE
export SDC := $(FUNC_SDC)
export SHIFT_SDC

.PHONY: synth floorplan place cts route final ci-flow equivalence early clean-flow ci signoff signoff-grade signoff-base lef-compare project-checks \
  clock-report vt-share scan-check four-state-check floorplan-check density-report decap-report layout-image power-breakdown lanes-check FORCE
.DELETE_ON_ERROR:

# a stage is redone only when the content of its inputs changes
define content_sum
@mkdir -p $(dir $@) $(LOGS)
@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.def
route: $(RESULTS)/5_route.def
final: $(RESULTS)/6_final.gds

# synthesis
$(RESULTS)/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,lanes=$(LANES) period=$(CLOCK_PERIOD))

$(RESULTS)/1_synth.v: $(RESULTS)/synth.sum
	$(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	cp $(SYNTH_DIR)/synth.v $@
	grep -E "FLOW-040|^area|^wns|^tns" $(LOGS)/1_synth.log

# floorplan, scan flops, memories, taps, grid and pins
$(RESULTS)/floorplan.sum: FORCE $(RESULTS)/1_synth.v
	$(call content_sum,$(RESULTS)/1_synth.v $(FUNC_SDC) $(PIN_ORDER) $(OUTLINE) flow/outline.tcl flow/setup.tcl $(SET_RC_TCL) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/pins.tcl,lanes=$(LANES) line=$(LINE_BUFFER) period=$(CLOCK_PERIOD))

$(RESULTS)/2_floorplan.def: $(RESULTS)/floorplan.sum
	SYNTH_NETLIST=$(RESULTS)/1_synth.v $(PNR_CMD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	grep -E "^floorplan:|utilization" $(LOGS)/2_floorplan.log

# placement with the scan chains stitched
$(RESULTS)/place.sum: FORCE $(RESULTS)/2_floorplan.def
	$(call content_sum,$(RESULTS)/2_floorplan.def $(FUNC_SDC) flow/setup.tcl $(SET_RC_TCL) flow/place.tcl flow/scan.tcl flow/spares.tcl,period=$(CLOCK_PERIOD))

$(RESULTS)/3_place.def: $(RESULTS)/place.sum $(RESULTS)/2_floorplan.def
	DESIGN_DB=$(RESULTS)/2_floorplan.odb $(PNR_CMD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	grep -E "^scan:|^spares: [0-9]|utilization|^worst slack|^tns" $(LOGS)/3_place.log

# clock tree, planned below a trunk that the tree builder adds; the 1.2 GHz grade and the derivative
# build the plan's clock structure of release 1.6 (flow/cts_structure.tcl), the 1.0 GHz grade its
# released tree (flow/cts.tcl)
ifneq ($(filter $(LEVEL),shimla_me_1200 shimla_me_4lane),)
CTS_SCRIPT := flow/cts_structure.tcl
CTS_FILES := flow/clock_structure.tcl
else
CTS_SCRIPT := flow/cts.tcl
CTS_FILES :=
endif

$(RESULTS)/cts.sum: FORCE $(RESULTS)/3_place.def
	$(call content_sum,$(RESULTS)/3_place.def $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl $(SET_RC_TCL) $(CTS_SCRIPT) flow/clock_tree.tcl flow/clock_balance.tcl $(CTS_FILES),period=$(CLOCK_PERIOD)$(if $(CLOCK_SETTINGS), $(CLOCK_SETTINGS)))

$(RESULTS)/4_cts.def: $(RESULTS)/cts.sum $(RESULTS)/3_place.def
	DESIGN_DB=$(RESULTS)/3_place.odb $(PNR_CMD) $(CTS_SCRIPT) > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)
	grep -E "^cts:|^clock structure:|^clock balance: (start|end)|^worst slack|^tns" $(LOGS)/4_cts.log

# routing
$(RESULTS)/route.sum: FORCE $(RESULTS)/4_cts.def
	$(call content_sum,$(RESULTS)/4_cts.def $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl $(SET_RC_TCL) flow/route.tcl flow/clock_balance.tcl $(POST_DETAIL_ROUTE_TCL),period=$(CLOCK_PERIOD))

$(RESULTS)/5_route.def: $(RESULTS)/route.sum $(RESULTS)/4_cts.def
	DESIGN_DB=$(RESULTS)/4_cts.odb $(PNR_CMD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)
	grep -E "^worst slack|^tns|violations" $(LOGS)/5_route.log

# final database, netlist and the GDS merged from the cells' layout
$(RESULTS)/6_final.def: $(RESULTS)/5_route.def flow/final.tcl
	DESIGN_DB=$(RESULTS)/5_route.odb $(PNR_CMD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/gds.py
	GDS_DEF=$(RESULTS)/6_final.def GDS_OUT=$@ klayout -zz -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	grep "^gds:" $(LOGS)/6_gds.log

# the project's own checks on the final layout and netlist
OPEN_PNR := openroad -no_init -exit
KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell
SIM_DIR := $(abspath $(RESULTS))/sim
SIM_CELLS = $(SIM_DIR)/cells_R.v $(SIM_DIR)/cells_L.v $(SIM_DIR)/cells_SL.v
SIM_FILES = $(SIM_CELLS) $(abspath models/fakeram_256x64.sv models/fakeram7_128x64.sv) $(abspath $(RESULTS))/6_final.v

# the kit models its cells in RVT only, so run-time copies under the LVT and SLVT names serve the others
$(SIM_DIR)/cells_R.v:
	mkdir -p $(SIM_DIR)
	cat $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
	  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@

$(SIM_DIR)/cells_%.v: $(SIM_DIR)/cells_R.v
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# the clock report reads an extraction of the final layout made by the layout tool, which agreed
# with sign-off's within 3 ps; OpenROAD's own read the insertion 140 ps short, since the kit's
# technology LEF gives its layers and vias no resistance
$(RESULTS)/6_final.spef: $(RESULTS)/6_final.def flow/extract.tcl
	DESIGN_DB=$(RESULTS)/6_final.odb SPEF_OUT=$@ $(PNR_CMD) flow/extract.tcl > $(LOGS)/extract.log 2>&1 \
	  || (tail -20 $(LOGS)/extract.log; exit 1)

clock-report: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef
	CLOCK_DEF=$< CLOCK_SPEF=$(RESULTS)/6_final.spef $(OPEN_PNR) scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1; \
	  status=$$?; grep "^clock report" $(LOGS)/clock_report.log; exit $$status

vt-share: $(RESULTS)/6_final.def
	VT_DEF=$< $(OPEN_PNR) scripts/vt_share.tcl > $(LOGS)/vt_share.log 2>&1; \
	  status=$$?; grep "^vt share" $(LOGS)/vt_share.log; exit $$status

scan-check: $(RESULTS)/6_final.def $(SIM_CELLS)
	mkdir -p $(RESULTS)/scan
	SCAN_DEF=$< SCAN_CHAINS=$(RESULTS)/scan/chains.svh $(OPEN_PNR) scripts/scan_chains.tcl > $(LOGS)/scan_chains.log 2>&1 \
	  || (tail -5 $(LOGS)/scan_chains.log; exit 1)
	cd $(RESULTS)/scan && $(SIM_CMD) -I . $(SIM_FILES) $(abspath scripts/scan_check_tb.sv) --top scan_check_tb \
	  > $(abspath $(LOGS))/scan_check.log 2>&1; status=$$?; grep -E "^scan check|ERROR" $(abspath $(LOGS))/scan_check.log; exit $$status

four-state-check: $(RESULTS)/6_final.def $(SIM_CELLS)
	mkdir -p $(RESULTS)/four_state
	cd $(RESULTS)/four_state && $(SIM_CMD) $(SIM_FILES) $(abspath scripts/four_state_check_tb.sv) --top four_state_check_tb \
	  > $(abspath $(LOGS))/four_state_check.log 2>&1; status=$$?; grep -E "^four-state check|ERROR" $(abspath $(LOGS))/four_state_check.log; exit $$status

floorplan-check: $(RESULTS)/3_place.def
	$(PNR_CMD) scripts/floorplan_check.tcl > $(LOGS)/floorplan_check.log 2>&1; \
	  status=$$?; grep "^floorplan" $(LOGS)/floorplan_check.log; exit $$status

# cell density of the placement in bins of about 10 um, and in a box DENSITY_BOX="x0 y0 x1 y1" (um) if given
density-report: $(RESULTS)/3_place.def
	DENSITY_DEF=$< $(if $(DENSITY_BOX),DENSITY_BOX="$(DENSITY_BOX)") $(OPEN_PNR) scripts/density_report.tcl > $(LOGS)/density_report.log 2>&1; \
	  status=$$?; sed -n '/^density report/,$$p' $(LOGS)/density_report.log; exit $$status

# decap capacitance and leakage at TT, 25 C, from the kit's transistor netlists
decap-report: $(RESULTS)/6_final.def
	python3 scripts/decap_report.py $< > $(LOGS)/decap_report.log 2>&1; \
	  status=$$?; grep "^decap report" $(LOGS)/decap_report.log; exit $$status

project-checks: clock-report vt-share scan-check four-state-check floorplan-check decap-report

# standard-cell power on the workload by unit and class, clock gates' open share and free-running registers,
# from the layout, power and activity that sign-off's power check read and wrote
SIGNOFF_OUT ?= build/signoff/$(LEVEL)

power-breakdown:
	BREAKDOWN_DEF=$(SIGNOFF_OUT)/layout/final.def BREAKDOWN_POWER=$(SIGNOFF_OUT)/power/instances.tsv BREAKDOWN_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
	  $(OPEN_PNR) scripts/power_breakdown.tcl > $(LOGS)/power_breakdown.log 2>&1; \
	  status=$$?; grep -E "^(power breakdown|buffer report)" $(LOGS)/power_breakdown.log; exit $$status

# the documents' layout picture, from the final layout, without wires and in sixteen colours
layout-image: $(RESULTS)/6_final.def
	IMAGE_HIDE="Nets/Signal Nets/Clock" IMAGE_DEF=$< IMAGE_OUT=$(abspath $(RESULTS))/layout.png IMAGE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen $(OPEN_PNR) scripts/layout_image.tcl > $(LOGS)/layout_image.log 2>&1 \
	  || (tail -5 $(LOGS)/layout_image.log; exit 1)
	python3 scripts/png_palette.py $(RESULTS)/layout.png doc/layout.png

# sign-off of the final layout, then the project's own checks; only SIGNOFF PASS and every check passing sign off
SIGNOFF_ARGS ?= --release
# sign-off's own jobs, apart from the flow's threads, which the builds' results depend on
SIGNOFF_JOBS ?= $(THREADS)

# the grades and the derivative side by side, each with its flow at THREADS and its log in build: for
# a grade the block, the leakage recovery ECO on its routed database, the packet ECO on that, and the
# hand-off views of the packet layout against those of the leakage recovery layout; for the derivative
# the block, its leakage recovery ECO and the views of that
signoff: packet-copy lanes4-copy
	status=0; jobs=""; for level in $(LEVELS); do \
	  $(MAKE) -k LEVEL=$$level signoff-grade > build/signoff_$$level.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	$(MAKE) -k LEVEL=$(LANES4_LEVEL) signoff-lanes4 > build/signoff_$(LANES4_LEVEL).log 2>&1 & jobs="$$jobs $$!"; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $(LEVELS) $(LANES4_LEVEL); do grep -E "^(SIGNOFF|make.*Error|lef equal|liberty compare)" build/signoff_$$level.log; done; \
	$(MAKE) lef-compare || status=1; exit $$status

signoff-grade: signoff-base eco-signoff packet-signoff views views-compare

# either grade must fit the same slot in the SoC, so their LEFs agree in outline and pins
lef-compare:
	python3 scripts/lef_compare.py build/views/shimla_me/shimla_me.lef build/views/shimla_me_1200/shimla_me_1200.lef

signoff-base: $(RESULTS)/6_final.gds
	-signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log
	$(MAKE) -k project-checks
	grep -q "^SIGNOFF PASS" $(LOGS)/signoff.log

# checks on the placed design
ci-flow: $(RESULTS)/3_place.def
	DESIGN_DB=$(RESULTS)/3_place.odb $(PNR_CMD) flow/checks.tcl > $(LOGS)/checks.log 2>&1 || (cat $(LOGS)/checks.log | grep -v "^read "; exit 1)
	@if grep -Eq "$(PNR_UNMATCHED)" $(LOGS)/2_floorplan.log $(LOGS)/3_place.log $(LOGS)/checks.log; then \
	  grep -E "$(PNR_UNMATCHED)" $(LOGS)/*.log; echo "a constraint matches nothing"; exit 1; fi
	grep "^check:" $(LOGS)/checks.log
	$(PNR_CMD) scripts/floorplan_check.tcl > $(LOGS)/floorplan_check.log 2>&1 || (grep "^floorplan" $(LOGS)/floorplan_check.log; exit 1)
	grep "^floorplan" $(LOGS)/floorplan_check.log

# equivalence of the placed netlist with the RTL, in functional mode
equivalence: $(RESULTS)/3_place.def
	$(EQUIV_RECIPE)

early: $(RESULTS)/3_place.def
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.def --out build/signoff/$(LEVEL)_early

# every testbench run, the extra bench's included, at 4, 5 and 6 lanes
lanes-check:
	JOBS=$(THREADS) scripts/lanes_check.sh

# the checks of every landing
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(RESULTS)
include eco/eco.mk
include eco/packet.mk
include flow/views.mk
