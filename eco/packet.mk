# the packet ECO: the field's RTL and model as a patch on a copy, and a metal-only change with the
# spare cells on the leakage recovery ECO's routed layout
PACKET_COPY := build/packet
PACKET_RESULTS := build/$(LEVEL)_packet
PACKET_LOGS := $(PACKET_RESULTS)/logs
PACKET_SCRATCH := build/$(LEVEL)_packet_scratch
PACKET_RTL := $(addprefix $(PACKET_COPY)/,$(RTL_FILES))

.PHONY: packet-copy packet-cases-check packet-synth packet packet-checks packet-signoff vt-share-packet floorplan-check-packet packet-report packet-gatesim \
  packet-lanes-check

packet-copy: $(PACKET_COPY)/design.json

$(PACKET_COPY)/design.json: eco/packet.patch eco/packet_design.py design.json $(RTL_FILES) $(wildcard model/*.py tests/cases/*/*.hex)
	rm -rf $(PACKET_COPY)
	mkdir -p $(PACKET_COPY)
	cp -r rtl model tests $(PACKET_COPY)/
	patch -p1 -s --no-backup-if-mismatch -d $(PACKET_COPY) < eco/packet.patch
	python3 eco/packet_design.py design.json $(PACKET_COPY) > $@.new
	mv $@.new $@

# the field's cases in tests/cases, as the patched model's generator gives them, with every other case
packet-cases-check: $(PACKET_COPY)/design.json
	python3 -m unittest discover -s $(PACKET_COPY)/model
	python3 $(PACKET_COPY)/model/make_cases.py --check

# the patched copy's runs at 4, 5 and 6 lanes, the field's among them
packet-lanes-check: $(PACKET_COPY)/design.json
	LANES_COPY=$(PACKET_COPY) LANES_CONFIG=signoff/$(LEVEL)_packet.toml JOBS=$(THREADS) scripts/lanes_check.sh

# these rules would clash with the flow's where RESULTS is the ECO's own folder
ifneq ($(RESULTS),$(PACKET_RESULTS))

# the patched copy synthesized as the grade's netlist was, which sign-off proves the ECO's netlist equal to
packet-synth: $(PACKET_COPY)/design.json
	$(MAKE) RESULTS=$(PACKET_RESULTS) RTL_FILES="$(PACKET_RTL)" $(PACKET_RESULTS)/1_synth.v

$(PACKET_RESULTS)/packet.sum: FORCE $(ECO_RESULTS)/6_final.def
	$(call content_sum,$(ECO_RESULTS)/6_final.def eco/packet.tcl eco/packet_route.tcl eco/packet_splice.py eco/packet_final.tcl flow/setup.tcl $(FUNC_SDC),period=$(CLOCK_PERIOD))

# the edits by query, the touched nets routed in a session of their own around the rest held as
# special wiring, and their wiring spliced into the start layout's DEF
$(PACKET_RESULTS)/6_final.def: $(PACKET_RESULTS)/packet.sum
	@mkdir -p $(PACKET_LOGS) $(PACKET_SCRATCH)
	DESIGN_DB=$(ECO_RESULTS)/6_final.odb PACKET_RESULTS=$(PACKET_SCRATCH) $(PNR_CMD) eco/packet.tcl \
	  > $(PACKET_LOGS)/packet.log 2>&1 || (tail -20 $(PACKET_LOGS)/packet.log; exit 1)
	grep "^packet:" $(PACKET_LOGS)/packet.log
	PACKET_OPEN_DEF=$(PACKET_SCRATCH)/packet_open.def PACKET_TOUCHED=$(PACKET_SCRATCH)/touched_nets.txt \
	  PACKET_RESULTS=$(PACKET_SCRATCH) PACKET_ROUTED_DEF=$(PACKET_SCRATCH)/packet_routed.def \
	  $(PNR_CMD) eco/packet_route.tcl > $(PACKET_LOGS)/packet_route.log 2>&1 || (tail -20 $(PACKET_LOGS)/packet_route.log; exit 1)
	grep -E "^packet route|Number of violations|^Total wire length =" $(PACKET_LOGS)/packet_route.log | tail -3
	python3 eco/packet_splice.py $(ECO_RESULTS)/6_final.def $(PACKET_SCRATCH)/packet_routed.def \
	  $(PACKET_SCRATCH)/touched_nets.txt $@
	PACKET_DEF=$@ PACKET_RESULTS=$(PACKET_RESULTS) $(PNR_CMD) eco/packet_final.tcl \
	  > $(PACKET_LOGS)/packet_final.log 2>&1 || (tail -20 $(PACKET_LOGS)/packet_final.log; exit 1)

$(PACKET_RESULTS)/6_final.gds: $(PACKET_RESULTS)/6_final.def flow/gds.py
	GDS_DEF=$< GDS_OUT=$@ klayout -zz -r flow/gds.py > $(PACKET_LOGS)/6_gds.log 2>&1 || (tail -20 $(PACKET_LOGS)/6_gds.log; exit 1)
	grep "^gds:" $(PACKET_LOGS)/6_gds.log

endif

packet: packet-synth $(PACKET_RESULTS)/6_final.gds

# the project's own checks on the packet layout
packet-checks: $(PACKET_RESULTS)/6_final.def
	[ $(PACKET_RESULTS)/6_final.spef -nt $(PACKET_RESULTS)/6_final.def ] || rm -f $(PACKET_RESULTS)/6_final.spef
	status=0; $(MAKE) -k RESULTS=$(PACKET_RESULTS) LOGS=$(PACKET_LOGS) \
	  -o $(PACKET_RESULTS)/6_final.def clock-report scan-check four-state-check decap-report || status=1; \
	  $(MAKE) -k vt-share-packet floorplan-check-packet packet-report packet-gatesim || status=1; exit $$status

packet-signoff: packet
	-signoff run signoff/$(LEVEL)_packet.toml --out $(PACKET_SCRATCH)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(PACKET_LOGS)/signoff.log
	$(MAKE) -k packet-checks
	grep -q "^SIGNOFF PASS" $(PACKET_LOGS)/signoff.log

# the field's runs on the patched copy's netlist and on the packet layout's, as the testbench makes them on
# the RTL; sign-off's gate simulation makes only the runs of design.json
PACKET_RUNS := "+test=packet_stripe" "+test=packet_rows" "+test=packet_flush" "+test=packet_reset" \
  "+test=packet_reset +reset_cycles=1" "+test=packet_backpressure +pause=40 +seed=11" "+test=packet_backpressure +gap=300"
PACKET_SIM := $(PACKET_RESULTS)/sim

packet-gatesim: $(PACKET_RESULTS)/6_final.def
	$(MAKE) RESULTS=$(PACKET_RESULTS) -o $(PACKET_RESULTS)/6_final.def $(PACKET_SIM)/cells_SL.v $(PACKET_SIM)/cells_L.v
	status=0; for netlist in $(PACKET_RESULTS)/1_synth.v $(PACKET_RESULTS)/6_final.v; do for run in $(PACKET_RUNS); do \
	  $(SIM_CMD) $(PACKET_SIM)/cells_R.v $(PACKET_SIM)/cells_L.v $(PACKET_SIM)/cells_SL.v models/fakeram_256x64.sv \
	    models/fakeram7_128x64.sv $$netlist tb/shimla_me_tb.sv --top shimla_me_tb $$run > $(PACKET_LOGS)/gatesim.log 2>&1; \
	  result=$$(grep -E "BENCH (PASS|FAIL)" $(PACKET_LOGS)/gatesim.log | tail -1); \
	  echo "packet gatesim: $$(basename $$netlist) $$run: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status

# shares against the leakage recovery layout's, and the floorplan, pins and chains of the packet layout
vt-share-packet: $(PACKET_RESULTS)/6_final.def
	VT_DEF=$< $(OPEN_PNR) scripts/vt_share.tcl > $(PACKET_LOGS)/vt_share.log 2>&1 || (tail -5 $(PACKET_LOGS)/vt_share.log; exit 1)
	grep "^vt share" $(PACKET_LOGS)/vt_share.log
	VT_DEF=$(ECO_RESULTS)/6_final.def $(OPEN_PNR) scripts/vt_share.tcl > $(PACKET_LOGS)/vt_share_start.log 2>&1 \
	  || (tail -5 $(PACKET_LOGS)/vt_share_start.log; exit 1)
	tclsh eco/vt_targets.tcl $(PACKET_LOGS)/vt_share_start.log $(PACKET_LOGS)/vt_share.log

floorplan-check-packet: $(PACKET_RESULTS)/6_final.def
	CHECK_DEF=$< $(PNR_CMD) scripts/floorplan_check.tcl > $(PACKET_LOGS)/floorplan_check.log 2>&1; \
	  status=$$?; grep "^floorplan" $(PACKET_LOGS)/floorplan_check.log; exit $$status

# an extraction of any final layout, for the reports below
build/%/6_final.spef: build/%/6_final.def flow/extract.tcl
	@mkdir -p build/$*/logs
	DESIGN_DB=build/$*/6_final.odb SPEF_OUT=$@ $(PNR_CMD) flow/extract.tcl > build/$*/logs/extract.log 2>&1 \
	  || (tail -20 build/$*/logs/extract.log; exit 1)

# the new paths' slack and the shift gate enable's, before and after the ECO
packet-report: $(PACKET_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.spef
	DESIGN_DB=$(ECO_RESULTS)/6_final.odb REPORT_SPEF=$(ECO_RESULTS)/6_final.spef $(PNR_CMD) eco/packet_report.tcl \
	  > $(PACKET_LOGS)/packet_report_start.log 2>&1 || (tail -20 $(PACKET_LOGS)/packet_report_start.log; exit 1)
	DESIGN_DB=$(PACKET_RESULTS)/6_final.odb REPORT_SPEF=$(PACKET_RESULTS)/6_final.spef $(PNR_CMD) eco/packet_report.tcl \
	  > $(PACKET_LOGS)/packet_report.log 2>&1 || (tail -20 $(PACKET_LOGS)/packet_report.log; exit 1)
	grep -h "^packet report" $(PACKET_LOGS)/packet_report_start.log $(PACKET_LOGS)/packet_report.log
