SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# synthesis
SYNTH_CMD = SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LANES=$(LANES) THREADS=$(THREADS) \
  RTL_FILES="$(abspath $(RTL_FILES))" SDC=$(abspath $(FUNC_SDC)) $(SYNTH_TOOL) tools/synth.tcl

# layout, one script a stage
PNR_CMD = $(PNR_TOOL) -threads $(THREADS) -exit -no_init

# wire values for the layout's estimates, sourced by flow/setup.tcl
export SET_RC_TCL := tools/set_rc.tcl

# hold repair on the extracted routes, sourced by flow/route.tcl after detailed routing
export POST_DETAIL_ROUTE_TCL := tools/post_detail_route.tcl

# four-state simulation of a netlist, without its cells' timing
SIM_CMD = poppy sim -nospecify

# messages of constraints that match nothing
PNR_UNMATCHED := STA-0363|STA-0471|STA-0364|STA-0365|STA-0366|STA-0367|SDC-002

# equivalence: the reference reads past the end of a few tables, so an x there may take any value;
# it refuses paths through a link and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below
EQUIV_DIR = $(realpath $(RESULTS))/eqcheck
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

define EQUIV_RECIPE
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
DESIGN_DB=$(RESULTS)/3_place.odb NETLIST_OUT=$(EQUIV_DIR)/in/net.v REMOVE_PORTS='scan_out*' \
  $(PNR_CMD) flow/netlist.tcl > $(LOGS)/eqcheck_netlist.log 2>&1
$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  --lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
  -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(LOGS)/eqcheck_ref.log 2>&1
rm -rf $(EQUIV_DIR)/in/stages && cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)
