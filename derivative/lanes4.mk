# the four-lane derivative: the frozen RTL with the packet ECO's patch and its own, in a strip of its own
LANES4_LEVEL := shimla_me_4lane
LANES4_COPY := build/lanes4
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: lanes4-copy outline-derive signoff-lanes4

lanes4-copy: $(LANES4_COPY)/design.json

# the copy's cases carry the 4-lane expected outputs wherever the locked cases give them
$(LANES4_COPY)/design.json: eco/packet.patch derivative/lanes4.patch derivative/design.py design.json $(BASE_RTL_FILES) \
  $(wildcard model/*.py tests/cases/*/*.hex)
	rm -rf $(LANES4_COPY)
	mkdir -p $(LANES4_COPY)
	cp -r rtl model tests $(LANES4_COPY)/
	patch -p1 -s --no-backup-if-mismatch -d $(LANES4_COPY) < eco/packet.patch
	patch -p1 -s --no-backup-if-mismatch -d $(LANES4_COPY) < derivative/lanes4.patch
	for other in $(LANES4_COPY)/tests/cases/*/expect.lanes4.hex; do cp $$other $$(dirname $$other)/expect.hex; done
	grep -q "parameter int LANES = 4$$" $(LANES4_COPY)/rtl/shimla_me.sv
	python3 derivative/design.py design.json $(LANES4_COPY) > $@.new
	mv $@.new $@

ifeq ($(LEVEL),$(LANES4_LEVEL))
LANES := 4
RTL_FILES := $(addprefix $(LANES4_COPY)/,$(BASE_RTL_FILES))
OUTLINE := flow/$(LEVEL).outline

# the derivative has no packet ECO, so its leakage recovery layout is the one handed off
VIEWS_SOURCE := build/$(LEVEL)_eco

# the clock tree's balance may also resize the drivers above the leaves, and leaves of up to 6 fF
# (8 registers) get a BUFx4, since layer 2's small gates' leaves came early against its large gates'
export CLOCK_BALANCE_UPPER := 1
export CLOCK_LIGHT_LOAD := 6.0
CLOCK_SETTINGS := upper=$(CLOCK_BALANCE_UPPER) light=$(CLOCK_LIGHT_LOAD)

$(RESULTS)/synth.sum: $(LANES4_COPY)/design.json

# the outline, derived once from the first synthesis by the plan's method and then frozen
outline-derive: $(RESULTS)/1_synth.v
	SYNTH_NETLIST=$< OUTLINE_DEF=$(RESULTS)/outline.def $(PNR_CMD) scripts/outline_derive.tcl > $(LOGS)/outline_derive.log 2>&1 \
	  || (tail -20 $(LOGS)/outline_derive.log; exit 1)
	grep "^outline:" $(LOGS)/outline_derive.log
	OUTLINE_DEF=$(RESULTS)/outline.def OUTLINE_OUT=$(OUTLINE) OUTLINE_LEVEL=$(LEVEL) \
	  OUTLINE_SOURCE="scripts/outline_derive.tcl on the first synthesis of commit $(OUTLINE_COMMIT)" \
	  $(OPEN_PNR) scripts/outline_write.tcl > $(LOGS)/outline_write.log 2>&1 || (tail -20 $(LOGS)/outline_write.log; exit 1)
endif

# the derivative's sign-off: the block, the leakage recovery ECO on its routed database, its hand-off
# views, and its extra runs on the copy and on its netlists
signoff-lanes4: signoff-base eco-signoff views lanes4-lanes-check lanes4-gatesim

# every bench run, the bias register's reset and the stripe_last field's runs included, on the
# derivative's copy at 4 lanes, and the field's runs on its synthesized and final netlists in the
# four-state simulator
LANES4_RUNS := $(shell python3 -c 'import tomllib; print(" ".join(chr(34) + run + chr(34) for extra in tomllib.load(open("signoff/shimla_me_4lane.toml", "rb")).get("extra_bench", []) for run in extra["plusargs"]))')

.PHONY: lanes4-lanes-check lanes4-gatesim

lanes4-lanes-check: $(LANES4_COPY)/design.json
	LANES_COPY=$(LANES4_COPY) LANES_CONFIG=signoff/$(LANES4_LEVEL).toml JOBS=$(THREADS) scripts/lanes_check.sh 4

lanes4-gatesim: $(LANES4_COPY)/design.json
	$(MAKE) LEVEL=$(LANES4_LEVEL) -o build/$(LANES4_LEVEL)/6_final.def build/$(LANES4_LEVEL)/sim/cells_SL.v build/$(LANES4_LEVEL)/sim/cells_L.v
	status=0; for netlist in build/$(LANES4_LEVEL)/1_synth.v build/$(LANES4_LEVEL)/6_final.v; do for run in $(LANES4_RUNS); do \
	  $(SIM_CMD) $(addprefix build/$(LANES4_LEVEL)/sim/,cells_R.v cells_L.v cells_SL.v) models/fakeram_256x64.sv \
	    models/fakeram7_128x64.sv $$netlist tb/shimla_me_tb.sv --top shimla_me_tb $$run > build/$(LANES4_LEVEL)/logs/gatesim.log 2>&1; \
	  result=$$(grep -E "BENCH (PASS|FAIL)" build/$(LANES4_LEVEL)/logs/gatesim.log | tail -1); \
	  echo "lanes4 gatesim: $$(basename $$netlist) $$run: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status
