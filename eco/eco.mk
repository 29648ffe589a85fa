ECO_RESULTS := build/$(LEVEL)_eco
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_SCRATCH := build/$(LEVEL)_eco_scratch

.PHONY: eco eco-vt-share eco-checks eco-signoff

eco: $(ECO_RESULTS)/6_final.gds eco-vt-share

# eco-checks runs the flow's check rules with RESULTS set to the ECO's folder, where these rules would clash with the flow's
ifneq ($(RESULTS),$(ECO_RESULTS))

# parasitics of the routed base, extracted in a session of their own and read by the swaps
$(ECO_SCRATCH)/base.spef: $(RESULTS)/6_final.def flow/extract.tcl
	@mkdir -p $(dir $@) $(ECO_LOGS)
	DESIGN_DB=$(RESULTS)/6_final.odb SPEF_OUT=$@ $(PNR_CMD) flow/extract.tcl > $(ECO_LOGS)/extract.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/extract.log; exit 1)

# leakage recovery on the routed base: threshold voltage swaps by slack, with the same wires; a grade's
# paths from the registers that its packet ECO taps keep 20 ps more for that ECO's wire
ECO_PACKET_MARGIN := $(if $(filter $(LEVEL),$(LEVELS)),20,0)

$(ECO_RESULTS)/6_final.def: $(ECO_SCRATCH)/base.spef eco/vt_recovery.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(ECO_LOGS)
	DESIGN_DB=$(RESULTS)/6_final.odb ECO_SPEF=$< ECO_RESULTS=$(ECO_RESULTS) ECO_PACKET_MARGIN=$(ECO_PACKET_MARGIN) \
	  $(PNR_CMD) eco/vt_recovery.tcl \
	  > $(ECO_LOGS)/vt_recovery.log 2>&1 || (tail -20 $(ECO_LOGS)/vt_recovery.log; exit 1)
	grep "^vt recovery" $(ECO_LOGS)/vt_recovery.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def flow/gds.py
	GDS_DEF=$< GDS_OUT=$@ klayout -zz -r flow/gds.py > $(ECO_LOGS)/6_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/6_gds.log; exit 1)
	grep "^gds:" $(ECO_LOGS)/6_gds.log

endif

# shares and leakage at TT, 25 C before and after, held to the ECO's targets
eco-vt-share: $(ECO_RESULTS)/6_final.def
	VT_DEF=$(RESULTS)/6_final.def $(OPEN_PNR) scripts/vt_share.tcl > $(ECO_LOGS)/vt_share_base.log 2>&1 \
	  || (tail -5 $(ECO_LOGS)/vt_share_base.log; exit 1)
	VT_DEF=$< $(OPEN_PNR) scripts/vt_share.tcl > $(ECO_LOGS)/vt_share.log 2>&1 || (tail -5 $(ECO_LOGS)/vt_share.log; exit 1)
	grep "^vt share" $(ECO_LOGS)/vt_share_base.log $(ECO_LOGS)/vt_share.log
	tclsh eco/vt_targets.tcl $(ECO_LOGS)/vt_share_base.log $(ECO_LOGS)/vt_share.log

# the project's own checks on the ECO's layout and netlist, whose DEF is never rebuilt by the flow's rules;
# -o keeps make from remaking its extraction too, so an extraction older than the DEF goes first
eco-checks: $(ECO_RESULTS)/6_final.def
	[ $(ECO_RESULTS)/6_final.spef -nt $(ECO_RESULTS)/6_final.def ] || rm -f $(ECO_RESULTS)/6_final.spef
	$(MAKE) -k RESULTS=$(ECO_RESULTS) LOGS=$(ECO_LOGS) \
	  -o $(ECO_RESULTS)/6_final.def clock-report scan-check four-state-check decap-report

eco-signoff: eco
	-signoff run signoff/$(LEVEL)_eco.toml --out $(ECO_SCRATCH)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_LOGS)/signoff.log
	$(MAKE) -k eco-checks
	grep -q "^SIGNOFF PASS" $(ECO_LOGS)/signoff.log
