VIEWS := build/views/$(LEVEL)
VIEWS_WORK := $(VIEWS)/work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# the packet ECO's layout is the one handed off; VIEWS_SOURCE=build/LEVEL_eco gives the views
# of the leakage recovery layout, and VIEWS_SOURCE=build/LEVEL the base's
VIEWS_SOURCE ?= build/$(LEVEL)_packet
VIEWS_AREA_GOAL ?= signoff/$(LEVEL).limits.toml

VIEW_FILES := $(addprefix $(VIEWS)/$(LEVEL),.gds .lef .v .pins _func.sdc _shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(mode)_$(corner).lib))

.PHONY: views views-reference views-compare liberty-compare

views: $(VIEW_FILES)
	python3 scripts/views_check.py $(VIEWS) $(VIEWS_SOURCE)/6_final.def $(VIEWS_SOURCE)/6_final.gds $(OUTLINE) signoff/$(LEVEL).limits.toml $(LEVEL) \
	  $(VIEWS_AREA_GOAL)
	python3 scripts/views_timing.py $(VIEWS) signoff/$(LEVEL).limits.toml $(LEVEL) > $(VIEWS_WORK)/views_timing.log; status=$$?; cat $(VIEWS_WORK)/views_timing.log; exit $$status

$(VIEWS_WORK):
	mkdir -p $@

$(VIEWS)/$(LEVEL).gds: $(VIEWS_SOURCE)/6_final.gds | $(VIEWS_WORK)
	cp $< $@

$(VIEWS)/$(LEVEL).v: $(VIEWS_SOURCE)/6_final.def | $(VIEWS_WORK)
	cp $(VIEWS_SOURCE)/6_final.v $@

$(VIEWS)/$(LEVEL).pins: $(PIN_ORDER) | $(VIEWS_WORK)
	cp $< $@

$(VIEWS)/$(LEVEL).lef: $(VIEWS_SOURCE)/6_final.def flow/abstract.tcl | $(VIEWS_WORK)
	DESIGN_DB=$(VIEWS_SOURCE)/6_final.odb VIEW_LEF=$@ $(PNR_CMD) flow/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/abstract.log; exit 1)

# the kit's extraction rules have a single process corner, so the three corners share one extraction
$(VIEWS_WORK)/$(LEVEL).spef: $(VIEWS_SOURCE)/6_final.def flow/extract.tcl | $(VIEWS_WORK)
	DESIGN_DB=$(VIEWS_SOURCE)/6_final.odb SPEF_OUT=$@ $(PNR_CMD) flow/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/extract.log; exit 1)

$(VIEWS)/$(LEVEL)_%.spef: $(VIEWS_WORK)/$(LEVEL).spef
	cp $< $@

# each mode's constraints as read on the final layout, so that the port budgets need no helper of the sign-off
$(VIEWS)/$(LEVEL)_%.sdc: constraints/%.sdc $(VIEWS_WORK)/$(LEVEL).spef flow/sdc.tcl
	DESIGN_DB=$(VIEWS_SOURCE)/6_final.odb SDC=$< VIEW_SPEF=$(VIEWS_WORK)/$(LEVEL).spef VIEW_SDC=$@ \
	  $(PNR_CMD) flow/sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)

# the timing model would count the inputs' driving cell into every arc, so it is written from constraints without one
$(VIEWS_WORK)/%_undriven.sdc: constraints/%.sdc | $(VIEWS_WORK)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# one model a mode and corner, named shimla_me_MODE_CORNER.lib
define view_liberty
$(VIEWS)/$(LEVEL)_$(1)_$(2).lib: $(VIEWS_WORK)/$(1)_undriven.sdc $(VIEWS_WORK)/$(LEVEL).spef $(VIEWS_SOURCE)/6_final.def flow/liberty.tcl
	DESIGN_DB=$(VIEWS_SOURCE)/6_final.odb VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$< VIEW_SPEF=$(VIEWS_WORK)/$(LEVEL).spef \
	  VIEW_LIB=$$@ VIEW_LEVEL=$(LEVEL) $(PNR_CMD) flow/liberty.tcl > $(VIEWS_WORK)/liberty_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/liberty_$(1)_$(2).log; exit 1)
	grep "^worst slack" $(VIEWS_WORK)/liberty_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(mode),$(corner)))))

# the views of the leakage recovery layout, which the packet ECO's must match at the ports
VIEWS_REFERENCE := build/views/$(LEVEL)_eco

views-reference:
	$(MAKE) VIEWS=$(VIEWS_REFERENCE) VIEWS_SOURCE=build/$(LEVEL)_eco views

# a metal-only change of the handed-off layout must leave every port arc within 0.5 ps of the layout it started from
LIBERTY_REFERENCE ?= $(VIEWS_REFERENCE)
LIBERTY_VIEWS ?= $(VIEWS)

liberty-compare:
	python3 scripts/liberty_compare.py $(LIBERTY_REFERENCE) $(LIBERTY_VIEWS) $(LEVEL)

# the abstract closes every routing layer, so a metal-only ECO leaves every statement of the LEF as it
# was; the pins come in the order of the database, which reads the packet layout from its DEF
views-compare: views views-reference
	python3 scripts/lef_same.py $(VIEWS)/$(LEVEL).lef $(VIEWS_REFERENCE)/$(LEVEL).lef
	$(MAKE) liberty-compare
