include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := wqs
LANES ?= 4
BUILD_DIR ?= build

SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_REPORT_DIR := $(BUILD_DIR)/reports/synth
PNR_DIR := $(BUILD_DIR)/pnr
REPORT_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps
NETLIST := $(SYNTH_DIR)/$(TOP).v

# kit
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THRESHOLDS := RVT LVT SLVT
MACROS := fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

corner_libs = $(foreach vt,$(THRESHOLDS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIB_SLOW := $(call corner_libs,SS)
LIB_FAST := $(call corner_libs,FF)
MACRO_LIB := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF := $(MACROS:%=$(LEF_DIR)/%.lef)

# design
RTL_FILES := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard sim/macros/*.v))
MODEL_FILES := $(MACRO_MODELS) $(sort $(wildcard sim/cells/*.v))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_BIST := constraints/bist.sdc
SIGNOFF_SDC_DIR := /opt/signoff
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# synthesis settings
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE ?=
SLVT_MAX_PCT := 32

export TOP LANES BUILD_DIR SYNTH_DIR SYNTH_REPORT_DIR PNR_DIR REPORT_DIR NETLIST
export PLATFORM_DIR LIB_SLOW LIB_FAST MACRO_LIB TECH_LEF SC_LEF MACRO_LEF
export RTL_FILES SDC_FUNC SDC_SHIFT SDC_BIST SIGNOFF_SDC_DIR HOOK_DIR
export SYNTH_THREADS SYNTH_EFFORT SYNTH_DONT_USE SLVT_MAX_PCT PNR_THREADS

.PHONY: all synth floorplan place cts route eco final lint check-bist-en bench bench-lanes bench-extra bench-drr bench-status bench-frames frame-paths collar-paths collars-fault model check-floorplan picture equiv views views-commit views-compare views-readback views-insertion lying-trial lying-control signoff signoff-own versions clean ci FORCE
FORCE:

all: final

# content stamps
# A stamp holds the digest of a stage's inputs and is rewritten only when that digest changes, so a
# stage reruns on a change of content and never on a touched file. $(1) stage, $(2) hashed files,
# $(3) stages to finish first, $(4) settings.
define stamp_rule
$(STAMP_DIR)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(strip $(4))'; } | sha256sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_SETTINGS := $(LANES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(LIB_SLOW) $(MACRO_LIB) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)

$(eval $(call stamp_rule,synth,$(SYNTH_INPUTS),,$(SYNTH_SETTINGS)))

$(NETLIST): $(STAMP_DIR)/synth.sha256
	@mkdir -p $(SYNTH_DIR) $(SYNTH_REPORT_DIR) $(LOG_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_REPORT_DIR)/run.json) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_REPORT_DIR)/summary.txt

synth: $(NETLIST)

# layout stages
# Each stage reads the database of the one before and writes build/pnr/STAGE.odb with a DEF beside it.
PNR_STAGES := floorplan place cts route eco final
# A stage hashes its own script and every shared one, but not the other stages' scripts nor the
# picture script.
FLOW_SCRIPTS = $(sort $(filter-out flow/picture.tcl flow/frame_paths.tcl flow/collar_paths.tcl $(HOOK_DIR)/lying_route.tcl,$(wildcard flow/*.tcl flow/*.py $(HOOK_DIR)/*.tcl)))
flow_inputs = $(filter-out $(patsubst %,flow/%.tcl,$(filter-out $(1),$(PNR_STAGES))),$(FLOW_SCRIPTS)) $(SDC_FILES) tools/tools.mk
previous_floorplan :=
previous_place := floorplan
previous_cts := place
previous_route := cts
previous_eco := route
previous_final := eco

$(foreach stage,$(PNR_STAGES),$(eval $(call stamp_rule,$(stage),\
  $(call flow_inputs,$(stage)) $(if $(previous_$(stage)),$(STAMP_DIR)/$(previous_$(stage)).sha256,$(NETLIST)),\
  $(if $(previous_$(stage)),$(PNR_DIR)/$(previous_$(stage)).odb,$(NETLIST)),$(PNR_THREADS))))

define pnr_rule
$(PNR_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha256
	@mkdir -p $(PNR_DIR) $(REPORT_DIR)/$(1) $(LOG_DIR)
	STAGE=$(1) STAGE_IN=$(if $(previous_$(1)),$(PNR_DIR)/$(previous_$(1)).odb) STAGE_OUT=$$@ \
	  REPORT_DIR=$(REPORT_DIR)/$(1) $(call pnr_stage,$(1),$(LOG_DIR)/$(1).log) > /dev/null
	@test -s $(PNR_DIR)/$(1).def || { echo "$(1): no DEF beside $$@"; exit 1; }

$(1): $(PNR_DIR)/$(1).odb
endef

$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_rule,$(stage))))

# floorplan and scan targets, first on the floorplan (the 63% rule), then on the placed design
check-floorplan: $(PNR_DIR)/place.odb
	@mkdir -p $(REPORT_DIR)/check_floorplan
	@for stage in floorplan place; do \
	  mkdir -p $(REPORT_DIR)/check_floorplan/$$stage; \
	  CHECK_DEF=$(PNR_DIR)/$$stage.def CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt CHECK_STAGE=$$stage \
	    REPORT_DIR=$(REPORT_DIR)/check_floorplan/$$stage PNR_DIR=$(PNR_DIR) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_$$stage.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/check_floorplan_$$stage.log; exit 1; }; \
	  tail -3 $(REPORT_DIR)/check_floorplan/$$stage/check_floorplan.txt; \
	done

# picture of a stage's layout
PICTURE_STAGE ?= final
PICTURE_WIRES ?= 0
PICTURE_NAME = $(PICTURE_STAGE)$(if $(filter 1,$(PICTURE_WIRES)),_wires)

picture: $(PNR_DIR)/$(PICTURE_STAGE).odb
	@mkdir -p $(BUILD_DIR)/pictures
	PICTURE_DEF=$(PNR_DIR)/$(PICTURE_STAGE).def PICTURE_OUT=$(BUILD_DIR)/pictures/$(PICTURE_NAME).png \
	  PICTURE_WIRES=$(PICTURE_WIRES) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# lint
lint:
	@mkdir -p $(LOG_DIR)
	verilator --lint-only -Wall --top-module $(TOP) $(RTL_FILES) $(MODEL_FILES)
	$(call tool_lint,$(RTL_FILES),$(MODEL_FILES)) > $(LOG_DIR)/lint.log 2>&1 || { cat $(LOG_DIR)/lint.log; exit 1; }
	@echo "lint clean: $(words $(RTL_FILES)) files"

# equivalence of a netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its own folder, so the job runs in
# the resolved build folder with copies of its inputs one level below. A netlist from layout has
# stitched scan chains, so its scan outputs come off both designs.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_BUDGET_S ?= 1800
EQUIV_CLOCKS := clk hclk
EQUIV_SCAN_PORTS = $(if $(filter $(NETLIST),$(EQUIV_NETLIST)),,scan_out)

$(PNR_DIR)/final.v: $(PNR_DIR)/final.odb
	@test -s $@ || { echo "final: no netlist beside $<"; exit 1; }

equiv: $(EQUIV_NETLIST) $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	EQUIV_DIR=$(EQUIV_DIR) TOP=$(TOP) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" LIBS="$(LIB_SLOW) $(MACRO_LIB)" \
	  NETLIST=$(EQUIV_NETLIST) STAGES=$(SYNTH_DIR)/stages CLOCKS="$(EQUIV_CLOCKS)" SCAN_PORTS="$(EQUIV_SCAN_PORTS)" \
	  BUDGET=$(EQUIV_BUDGET_S) THREADS=$(EQUIV_THREADS) $(equiv_job) > $(EQUIV_DIR)/prepare.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/prepare.log; exit 1; }
	cd $(EQUIV_DIR) && { $(call equiv_run,job.yaml) > equiv.log 2>&1 && status=0 || status=$$?; }; \
	  grep -i verdict equiv.log | tail -1; exit $$status

# registers that the static bist_en pin reaches through logic alone, from the elaborated RTL
CHECK_DIR = $(BUILD_DIR)/checks

check-bist-en:
	@mkdir -p $(CHECK_DIR)
	yosys -q -l $(CHECK_DIR)/bist_en_yosys.log -p "$(foreach lib,$(MACRO_LIB),read_liberty -lib $(lib);) \
	  read_verilog -lib sim/cells/$(CLOCK_GATE_CELL).v; read_verilog $(RTL_FILES); hierarchy -top $(TOP); proc; flatten; \
	  write_json $(CHECK_DIR)/bist_en.json" > /dev/null
	python3 scripts/check_bist_en.py $(CHECK_DIR)/bist_en.json

# testbench in Verilator, from the files and runs that design.json lists
# The simulator's own closing report lines begin with a dash and are skipped when the verdict is read.
BENCH_DIR = $(BUILD_DIR)/bench
DESIGN_FIELD = python3 -c 'import json,sys; d=json.load(open("design.json")); v=d["bench"][sys.argv[2]] if sys.argv[1] == "bench" else d[sys.argv[2]]; print(*(v if isinstance(v, list) else [v]), sep="\n")'

bench:
	@test -f design.json || { echo "bench: design.json is missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module $$($(DESIGN_FIELD) bench top) \
	  $$($(DESIGN_FIELD) bench inc | sed -n '/./s/^/-I/p') -Mdir $(BENCH_DIR)/obj -o bench \
	  $$($(DESIGN_FIELD) bench files) $$($(DESIGN_FIELD) design files) $(MACRO_MODELS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	failed=0; runs=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_'); \
	  $(BENCH_DIR)/obj/bench $$args +period_ns=$$period > $(BENCH_DIR)/$$name.log 2>&1 || true; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  echo "$$args: $$last"; \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log || failed=1; \
	  runs=$$((runs + 1)); \
	done < <($(DESIGN_FIELD) bench plusargs); \
	[ $$runs -gt 0 ] || { echo "bench: design.json lists no run"; exit 1; }; \
	exit $$failed

# the testbench at the other accepted lane counts, each set by a configuration in tests/lanes, in the
# four-state simulator, which builds a run in seconds where a Verilator build of the bench takes many minutes
BENCH_LANES ?= 2 4 6
BENCH_LANES_RUNS ?= +test=lanes +test=bist
BENCH_LANES_SEED ?= 1

bench-lanes:
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	top=$$($(DESIGN_FIELD) bench top); failed=0; \
	for lanes in $(BENCH_LANES); do \
	  dir=$(BUILD_DIR)/bench_lanes$$lanes; mkdir -p $$dir; \
	  { $(DESIGN_FIELD) bench files; ls $$($(DESIGN_FIELD) design files) $(MACRO_MODELS) tests/lanes/*.sv; } \
	    | sed 's|^|$(CURDIR)/|' > $$dir/files.f; \
	  for args in $(BENCH_LANES_RUNS); do \
	    name=$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_' | sed 's/^_//'); SECONDS=0; \
	    $(call simulate,$$dir/files.f,$${top}_lanes$$lanes,$(BENCH_LANES_SEED)) $$args +period_ns=$$period \
	      > $$dir/$$name.log 2>&1 || true; \
	    last=$$(grep -v '^- ' $$dir/$$name.log | tail -1); \
	    echo "LANES=$$lanes $$args: $$last ($$SECONDS s)"; \
	    { grep '^FIGURE' $$dir/$$name.log || true; } | sed 's/^/  /'; \
	    key=bench_lanes$${lanes}_$$(echo "$$name" | sed 's/^test=//'); \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$dir/$$name.log; then \
	      if grep -q "^$$key " signoff/pending; then echo "  open, listed in signoff/pending as $$key"; else failed=1; fi; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# runs of the testbench that design.json cannot list, because the sign-off bench takes twelve at most,
# each as LANES:TEST in the four-state simulator
BENCH_EXTRA ?= 4:cq_indices 2:cq_indices 6:cq_indices 4:idle_timer 2:idle_timer 6:idle_timer
# The six-lane drr_rate run is held to the rate of the four-lane run earlier in the same list, and fails
# when that run left no figure.
BENCH_DRR ?= 4:drr_short 2:drr_short 6:drr_short 2:drr_long 4:drr_long 4:drr_debt 4:drr_rate 6:drr_rate
RATE_FIGURE := drr_rate_entries_per_kcycle

define lane_runs
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	top=$$($(DESIGN_FIELD) bench top); failed=0; rate=none; \
	for run in $(1); do \
	  lanes=$${run%%:*}; test=$${run#*:}; \
	  dir=$(BUILD_DIR)/bench_lanes$$lanes; mkdir -p $$dir; \
	  { $(DESIGN_FIELD) bench files; ls $$($(DESIGN_FIELD) design files) $(MACRO_MODELS) tests/lanes/*.sv; } \
	    | sed 's|^|$(CURDIR)/|' > $$dir/files.f; \
	  extra=; [ "$$run" != 6:drr_rate ] || extra=+rate_floor=$$rate; \
	  SECONDS=0; \
	  $(call simulate,$$dir/files.f,$${top}_lanes$$lanes,$(BENCH_LANES_SEED)) +test=$$test +period_ns=$$period $$extra \
	    > $$dir/test=$$test.log 2>&1 || true; \
	  [ "$$run" != 4:drr_rate ] || rate=$$(sed -n 's/^FIGURE $(RATE_FIGURE) //p' $$dir/test=$$test.log | grep . || echo none); \
	  last=$$(grep -v '^- ' $$dir/test=$$test.log | tail -1); \
	  echo "LANES=$$lanes +test=$$test: $$last ($$SECONDS s)"; \
	  { grep '^FIGURE' $$dir/test=$$test.log || true; } | sed 's/^/  /'; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$dir/test=$$test.log; then \
	    key=bench_lanes$${lanes}_$$test; \
	    if grep -q "^$$key " signoff/pending; then echo "  open, listed in signoff/pending as $$key"; else failed=1; fi; \
	  fi; \
	done; \
	exit $$failed
endef

bench-extra:
	$(call lane_runs,$(BENCH_EXTRA))

# the deficit round robin over long windows
bench-drr:
	$(call lane_runs,$(BENCH_DRR))

# the STATUS crossing of the BIST result, over a sweep of clock phase and skew between done and fail
BENCH_STATUS_DIR = $(BUILD_DIR)/bench_status

bench-status:
	@mkdir -p $(BENCH_STATUS_DIR); \
	ls tb/status_cdc_tb.sv $$($(DESIGN_FIELD) design files) | sed 's|^|$(CURDIR)/|' > $(BENCH_STATUS_DIR)/files.f; \
	SECONDS=0; \
	$(call simulate,$(BENCH_STATUS_DIR)/files.f,status_cdc_tb,$(BENCH_LANES_SEED)) > $(BENCH_STATUS_DIR)/run.log 2>&1 || true; \
	last=$$(grep -v '^- ' $(BENCH_STATUS_DIR)/run.log | tail -1); \
	echo "status crossing: $$last ($$SECONDS s)"; \
	{ grep '^FIGURE' $(BENCH_STATUS_DIR)/run.log || true; } | sed 's/^/  /'; \
	[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_STATUS_DIR)/run.log

# the arbiter's frames in the lanes run's window, counted by outcome: a first run finds the window from
# the bench's own note, and a second counts the frames in it
FRAMES_LANES ?= 2 4 6

bench-frames:
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	for lanes in $(FRAMES_LANES); do \
	  dir=$(BUILD_DIR)/frames$$lanes; mkdir -p $$dir; \
	  { $(DESIGN_FIELD) bench files; ls $$($(DESIGN_FIELD) design files) $(MACRO_MODELS) tests/frames/*.sv; } \
	    | sed 's|^|$(CURDIR)/|' > $$dir/files.f; \
	  $(call simulate,$$dir/files.f,frame_monitor_lanes$$lanes,$(BENCH_LANES_SEED)) +test=lanes +period_ns=$$period \
	    > $$dir/find.log 2>&1 || true; \
	  end=$$(sed -n 's/^cycle \([0-9]*\): [0-9]* lanes: .* entries delivered in 6000 cycles.*/\1/p' $$dir/find.log); \
	  [ -n "$$end" ] || { echo "bench-frames: no window in $$dir/find.log"; exit 1; }; \
	  $(call simulate,$$dir/files.f,frame_monitor_lanes$$lanes,$(BENCH_LANES_SEED)) +test=lanes +period_ns=$$period \
	    +frames_from=$$((end - 6000)) > $$dir/count.log 2>&1 || true; \
	  grep -q '^FRAMES frames ' $$dir/count.log || { echo "bench-frames: no frame count in $$dir/count.log"; exit 1; }; \
	  grep -h 'lanes: .* entries delivered\|^FRAMES' $$dir/count.log; \
	done

# protocol models
model:
	$(MAKE) -f formal/model.mk

# hand-off views, built from the final layout under build/views
# Each timing model and each mode's constraints are written in a session of their own. ASAP7
# has one set of extraction rules, so the SPEF of every corner is the final extraction.
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LOG_DIR := $(LOG_DIR)/views
COMMITTED_VIEWS_DIR := views
VIEW_MODES := func shift bist
VIEW_MODELS := func_ss func_tt func_ff shift_ss shift_ff
VIEW_CORNERS := ss tt ff
VIEW_EDGES := north south west
LIB_TYPICAL := $(call corner_libs,TT)
view_libs_ss := $(LIB_SLOW)
view_libs_tt := $(LIB_TYPICAL)
view_libs_ff := $(LIB_FAST)
VIEWS_SCRIPTS := flow/settings.tcl flow/query.tcl flow/views/common.tcl

VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_LIBS := $(VIEW_MODELS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc)
VIEW_PINS := $(VIEW_EDGES:%=$(VIEWS_DIR)/$(TOP)_pins_%.txt)
VIEW_SCAN := $(VIEWS_DIR)/$(TOP)_scan_chains.txt
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)
SMALL_VIEWS := $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_PINS) $(VIEW_SCAN)
LARGE_VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS)
SDC_CHECKS := $(VIEW_MODES:%=$(VIEWS_WORK)/$(TOP)_%.sdc_check)

$(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb
	@test -s $@ || { echo "final: no $(@F) beside $<"; exit 1; }

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	ln -sfr $< $@

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_SPEFS): $(PNR_DIR)/final.spef
	@mkdir -p $(@D)
	ln -sfr $< $@

$(VIEW_LEF): $(PNR_DIR)/final.odb flow/views/abstract.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(@D) $(VIEWS_LOG_DIR)
	VIEWS_OUT=$@ $(call pnr_script,flow/views/abstract.tcl,$(VIEWS_LOG_DIR)/abstract.log) > /dev/null \
	  || { tail -20 $(VIEWS_LOG_DIR)/abstract.log; exit 1; }
	@grep '^abstract check' $(VIEWS_LOG_DIR)/abstract.log

# a mode's constraints as sign-off reads them, and the copies that its models and their comparison read
$(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_WORK)/$(TOP)_%_model.sdc $(VIEWS_WORK)/$(TOP)_%_ports.sdc \
  $(VIEWS_WORK)/$(TOP)_%_wrapper.sdc $(VIEWS_WORK)/$(TOP)_%_reference_ss.sdc \
  $(VIEWS_WORK)/$(TOP)_%_reference_ff.sdc: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef flow/views/sdc.tcl \
  $(VIEWS_SCRIPTS) $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) $(VIEWS_LOG_DIR)
	VIEWS_MODE=$* VIEWS_SOURCE_SDC=constraints/$*.sdc VIEWS_OUT=$(VIEWS_DIR)/$(TOP)_$*.sdc VIEWS_WORK=$(VIEWS_WORK) \
	  $(call pnr_script,flow/views/sdc.tcl,$(VIEWS_LOG_DIR)/sdc_$*.log) > /dev/null \
	  || { tail -20 $(VIEWS_LOG_DIR)/sdc_$*.log; exit 1; }

# each standalone SDC read by plain OpenSTA on the netlist and its extraction, which must warn of nothing
$(VIEWS_WORK)/$(TOP)_%.sdc_check: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_ss.spef \
  flow/views/sdc_check.tcl
	@mkdir -p $(@D) $(VIEWS_LOG_DIR)
	CHECK_SDC=$< CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_ss.spef CHECK_OUT=$@ \
	  sta -no_splash -exit flow/views/sdc_check.tcl > $(VIEWS_LOG_DIR)/sdc_check_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOG_DIR)/sdc_check_$*.log; exit 1; }
	@cat $@

define model_rule
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEWS_WORK)/$(TOP)_$(1)_model.sdc $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef \
  flow/views/model.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_LOG_DIR)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(view_libs_$(2))" VIEWS_MODEL_SDC=$$< VIEWS_OUT=$$@ \
	  $$(call pnr_script,flow/views/model.tcl,$(VIEWS_LOG_DIR)/model_$(1)_$(2).log) > /dev/null \
	  || { tail -20 $(VIEWS_LOG_DIR)/model_$(1)_$(2).log; exit 1; }
endef

$(foreach model,$(VIEW_MODELS),$(eval $(call model_rule,$(firstword $(subst _, ,$(model))),$(lastword $(subst _, ,$(model))))))

$(VIEW_PINS) &: $(PNR_DIR)/final.def scripts/pin_orders.py doc/interface.rst
	python3 scripts/pin_orders.py --top $(TOP) $(PNR_DIR)/final.def doc/interface.rst $(VIEWS_DIR)

$(VIEW_SCAN): $(PNR_DIR)/final.v $(PNR_DIR)/scan_chains.txt scripts/scan_listing.py
	@mkdir -p $(@D)
	python3 scripts/scan_listing.py --top $(TOP) $(PNR_DIR)/final.v $(PNR_DIR)/scan_chains.txt $@

views: $(SMALL_VIEWS) $(LARGE_VIEWS) $(SDC_CHECKS)

# each mode's stand-alone SDC read back at SS and FF in plain OpenSTA, against the block's own
# constraints on its final layout; the reference-pin form read in OpenSTA as well tells the
# differences of the two timers from those of the two forms
READBACK_CORNERS := ss ff
READBACK_REPORTS := $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_sdc_readback_%.txt)

define readback_rule
$(VIEWS_WORK)/block_$(1)_$(2).txt: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(SDC_FILES) \
  flow/views/port_flat.tcl flow/views/port_slacks.tcl
	@mkdir -p $$(@D) $(VIEWS_LOG_DIR)
	VIEWS_LIBS="$(view_libs_$(2))" VIEWS_PORT_SDC=constraints/$(1).sdc VIEWS_OUT=$$@ \
	  $$(call pnr_script,flow/views/port_flat.tcl,$(VIEWS_LOG_DIR)/block_$(1)_$(2).log) > /dev/null \
	  || { tail -20 $(VIEWS_LOG_DIR)/block_$(1)_$(2).log; exit 1; }

$(VIEWS_WORK)/standalone_$(1)_$(2).txt: $(VIEWS_DIR)/$(TOP)_$(1).sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_$(2).spef \
  flow/views/port_standalone.tcl flow/views/port_slacks.tcl
	@mkdir -p $$(@D) $(VIEWS_LOG_DIR)
	VIEWS_LIBS="$(view_libs_$(2))" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	  VIEWS_PORT_SDC=$$< VIEWS_OUT=$$@ \
	  sta -no_splash -exit flow/views/port_standalone.tcl > $(VIEWS_LOG_DIR)/standalone_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_LOG_DIR)/standalone_$(1)_$(2).log; exit 1; }

$(VIEWS_WORK)/reference_$(1)_$(2).txt: $(VIEWS_WORK)/$(TOP)_$(1)_reference_$(2).sdc $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_DIR)/$(TOP)_$(2).spef flow/views/port_standalone.tcl flow/views/port_slacks.tcl
	@mkdir -p $$(@D) $(VIEWS_LOG_DIR)
	VIEWS_LIBS="$(view_libs_$(2))" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	  VIEWS_PORT_SDC=$$< VIEWS_OUT=$$@ \
	  sta -no_splash -exit flow/views/port_standalone.tcl > $(VIEWS_LOG_DIR)/reference_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_LOG_DIR)/reference_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(READBACK_CORNERS),$(eval $(call readback_rule,$(mode),$(corner)))))

define readback_report_rule
$(VIEWS_DIR)/$(TOP)_sdc_readback_$(1).txt: $(READBACK_CORNERS:%=$(VIEWS_WORK)/block_$(1)_%.txt) \
  $(READBACK_CORNERS:%=$(VIEWS_WORK)/standalone_$(1)_%.txt) $(READBACK_CORNERS:%=$(VIEWS_WORK)/reference_$(1)_%.txt) \
  scripts/sdc_readback.py
	python3 scripts/sdc_readback.py --top $(TOP) --mode $(1) --sdc $(VIEWS_DIR)/$(TOP)_$(1).sdc \
	  --corners $(READBACK_CORNERS) --block $(READBACK_CORNERS:%=$(VIEWS_WORK)/block_$(1)_%.txt) \
	  --standalone $(READBACK_CORNERS:%=$(VIEWS_WORK)/standalone_$(1)_%.txt) \
	  --reference $(READBACK_CORNERS:%=$(VIEWS_WORK)/reference_$(1)_%.txt) --out $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call readback_report_rule,$(mode))))

views-readback: $(READBACK_REPORTS)

# insertion delay of each clock at SS and FF over every register, latch and macro clock pin, in
# plain STA on the hand-off netlist, its extraction and the func constraints
INSERTION_REPORTS := $(VIEWS_DIR)/$(TOP)_insertion_ss.txt $(VIEWS_DIR)/$(TOP)_insertion_ff.txt

$(VIEWS_DIR)/$(TOP)_insertion_%.txt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_func.sdc \
  flow/views/insertion.tcl
	VIEWS_LIBS="$(view_libs_$*)" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc VIEWS_CORNER=$* VIEWS_OUT=$@ \
	  sta -no_splash -exit flow/views/insertion.tcl > $(VIEWS_LOG_DIR)/insertion_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOG_DIR)/insertion_$*.log; exit 1; }
	@cat $@

views-insertion: $(INSERTION_REPORTS)

# port timing through every timing model against the block on its final layout at the model's corner
compare_corners_func := ss tt ff
compare_corners_shift := ss ff
COMPARE_MODES := func shift
PORT_TIMING_REPORTS := $(COMPARE_MODES:%=$(VIEWS_DIR)/$(TOP)_port_timing_%.txt)

$(VIEWS_WORK)/$(TOP)_wrapper.v: $(PNR_DIR)/final.v scripts/port_timing.py
	@mkdir -p $(@D)
	python3 scripts/port_timing.py wrapper --top $(TOP) $< $@

define compare_rule
$(VIEWS_WORK)/flat_$(1)_$(2).txt: $(VIEWS_WORK)/$(TOP)_$(1)_ports.sdc $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef \
  flow/views/port_flat.tcl flow/views/port_slacks.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	VIEWS_LIBS="$(view_libs_$(2))" VIEWS_PORT_SDC=$$< VIEWS_OUT=$$@ \
	  $$(call pnr_script,flow/views/port_flat.tcl,$(VIEWS_LOG_DIR)/port_flat_$(1)_$(2).log) > /dev/null \
	  || { tail -20 $(VIEWS_LOG_DIR)/port_flat_$(1)_$(2).log; exit 1; }

$(VIEWS_WORK)/model_$(1)_$(2).txt: $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib $(VIEWS_WORK)/$(TOP)_wrapper.v \
  $(VIEWS_WORK)/$(TOP)_$(1)_wrapper.sdc flow/views/port_model.tcl flow/views/port_slacks.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	VIEWS_LIBS="$(view_libs_$(2))" VIEWS_MODEL=$$< VIEWS_WRAPPER=$(VIEWS_WORK)/$(TOP)_wrapper.v \
	  VIEWS_PORT_SDC=$(VIEWS_WORK)/$(TOP)_$(1)_wrapper.sdc VIEWS_OUT=$$@ \
	  sta -no_splash -exit flow/views/port_model.tcl > $(VIEWS_LOG_DIR)/port_model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_LOG_DIR)/port_model_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(compare_corners_$(mode)),$(eval $(call compare_rule,$(mode),$(corner)))))

# A report with an optimistic arc is written beside its target with the suffix .failed.
define compare_report_rule
$(VIEWS_DIR)/$(TOP)_port_timing_$(1).txt: $(foreach corner,$(compare_corners_$(1)),$(VIEWS_WORK)/flat_$(1)_$(corner).txt \
  $(VIEWS_WORK)/model_$(1)_$(corner).txt) scripts/port_timing.py
	python3 scripts/port_timing.py report --top $(TOP) --mode $(1) --sdc $(VIEWS_WORK)/$(TOP)_$(1)_ports.sdc \
	  --corners $(compare_corners_$(1)) --flat $(compare_corners_$(1):%=$(VIEWS_WORK)/flat_$(1)_%.txt) \
	  --model $(compare_corners_$(1):%=$(VIEWS_WORK)/model_$(1)_%.txt) --out $$@
endef

$(foreach mode,$(COMPARE_MODES),$(eval $(call compare_report_rule,$(mode))))

views-compare: $(PORT_TIMING_REPORTS)

# the worst setup path into each stage of the arbiter's frame on the final layout, func mode at SS
FRAME_PATHS_REPORT := $(REPORT_DIR)/final/frame_paths.txt

frame-paths: $(PNR_DIR)/final.odb
	@mkdir -p $(REPORT_DIR)/final $(LOG_DIR)
	REPORT_DIR=$(REPORT_DIR)/final $(call pnr_script,flow/frame_paths.tcl,$(LOG_DIR)/frame_paths.log) > /dev/null
	@grep -E '^(pick|update|check) ' $(FRAME_PATHS_REPORT)

# setup at SS and hold at FF into every macro's inputs, through its collar's mux, func mode
collar-paths: $(PNR_DIR)/final.odb
	@mkdir -p $(REPORT_DIR)/final $(LOG_DIR)
	COLLAR_CORNER=ss COLLAR_LIBS="$(LIB_SLOW)" REPORT_DIR=$(REPORT_DIR)/final \
	  $(call pnr_script,flow/collar_paths.tcl,$(LOG_DIR)/collar_paths_ss.log) > /dev/null
	COLLAR_CORNER=ff COLLAR_LIBS="$(LIB_FAST)" REPORT_DIR=$(REPORT_DIR)/final \
	  $(call pnr_script,flow/collar_paths.tcl,$(LOG_DIR)/collar_paths_ff.log) > /dev/null
	@cat $(REPORT_DIR)/final/collar_paths_ss.txt $(REPORT_DIR)/final/collar_paths_ff.txt

# the collar check must fail on a copy of the final layout with one collar mux out of reach
FAULT_DIR = $(BUILD_DIR)/fault

collars-fault: $(PNR_DIR)/final.def
	@mkdir -p $(FAULT_DIR)
	env CHECK_DEF=$< FAULT_DEF=$(FAULT_DIR)/collar.def REPORT_DIR=$(FAULT_DIR) PNR_DIR=$(PNR_DIR) \
	  openroad -exit -no_splash scripts/collar_fault.tcl > $(FAULT_DIR)/collar_fault.log 2>&1 \
	  || { tail -20 $(FAULT_DIR)/collar_fault.log; exit 1; }
	@grep '^moved' $(FAULT_DIR)/collar_fault.log
	@if env CHECK_DEF=$(FAULT_DIR)/collar.def REPORT_DIR=$(FAULT_DIR) PNR_DIR=$(PNR_DIR) \
	  openroad -exit -no_splash scripts/check_collars.tcl > $(FAULT_DIR)/check_collars.log 2>&1; then \
	  echo "collars-fault: the collar check passed the moved cell"; exit 1; fi
	@grep '^FAIL' $(FAULT_DIR)/check_collars.txt || { echo "collars-fault: the check stopped without a verdict"; exit 1; }

# lying 2048x39 macros on a 4:1 trial outline, one route a candidate pin access
LYING_DIR := $(BUILD_DIR)/lying
LYING_ACCESSES := router via_in_pin off_track edge stub
lying-trial: $(NETLIST) flow/lying/place.tcl flow/lying/route.tcl flow/lying/access.tcl flow/lying/pdn.tcl \
  flow/lying/via_edge.lef flow/lying/window_drc.py tools/lying_summary.py tools/hooks/lying_route.tcl
	@rm -rf $(LYING_DIR) && mkdir -p $(LYING_DIR) $(LOG_DIR)
	LYING_DIR=$(LYING_DIR) REPORT_DIR=$(LYING_DIR)/reports $(call pnr_stage,lying/place,$(LOG_DIR)/lying_place.log) > /dev/null
	@for access in $(LYING_ACCESSES); do \
	  LYING_DIR=$(LYING_DIR) LYING_ACCESS=$$access LYING_OUT=$(LYING_DIR)/$$access REPORT_DIR=$(LYING_DIR)/reports \
	    $(call pnr_stage,lying/route,$(LOG_DIR)/lying_$$access.log) > /dev/null 2>&1 \
	    || echo "lying trial: $$access: the route step ended with an error (see $(LOG_DIR)/lying_$$access.log)"; \
	done
	PICTURE_DEF=$(LYING_DIR)/groute.def PICTURE_OUT=$(LYING_DIR)/placement.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LOG_DIR)/lying_picture.log 2>&1 || { tail -20 $(LOG_DIR)/lying_picture.log; exit 1; }
	python3 tools/lying_summary.py $(LYING_DIR) $(LOG_DIR) $(LYING_ACCESSES)

# the same rule deck over the standing 2048x39 macros' pin edges of the final layout
LYING_CONTROL_DIR := $(BUILD_DIR)/lying_control
lying-control: $(PNR_DIR)/final.odb flow/lying/control.tcl flow/lying/window_drc.py
	@rm -rf $(LYING_CONTROL_DIR) && mkdir -p $(LYING_CONTROL_DIR) $(LOG_DIR)
	LYING_CONTROL_DIR=$(LYING_CONTROL_DIR) $(call pnr_script,flow/lying/control.tcl,$(LOG_DIR)/lying_control.log) > /dev/null
	-klayout -b -r flow/lying/window_drc.py -rd gds=$(PNR_DIR)/final.gds -rd top=$(TOP) \
	  -rd windows=$(LYING_CONTROL_DIR)/windows.txt -rd points=$(LYING_CONTROL_DIR)/pins.txt \
	  -rd deck=$(PLATFORM_DIR)/drc/asap7.lydrc -rd out=$(LYING_CONTROL_DIR)/drc > /dev/null
	@if grep -q "did not finish" $(LYING_CONTROL_DIR)/drc/summary.txt || ! grep -q "within 0.1 um" $(LYING_CONTROL_DIR)/drc/summary.txt; then \
	  echo "lying-control: the deck did not finish"; exit 1; fi
	@cat $(LYING_CONTROL_DIR)/drc/summary.txt

# the small views that integration takes, copied into the repository
views-commit: views
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(SMALL_VIEWS) $(COMMITTED_VIEWS_DIR)/

# a release run adds --record, so that its figures become the record
SIGNOFF_FLAGS ?=

signoff: final check-floorplan views
	@status=0; signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; exit $$status

# the project's own checks on the final layout, one line each
OWN_DIR = $(REPORT_DIR)/signoff_own
SIGNAL_TOP_LAYER := M7
SUPPLY_LAYERS := M8 M9

signoff-own: $(PNR_DIR)/final.odb
	@mkdir -p $(OWN_DIR); failed=0; \
	check() { name=$$1; shift; if "$$@" > $(OWN_DIR)/$$name.log 2>&1; then echo "pass $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name (log $(OWN_DIR)/$$name.log)"; fi; }; \
	check scan_shift tools/scan_shift.sh $(PNR_DIR)/final.v $(PNR_DIR)/scan_chains.txt $(BUILD_DIR)/scan; \
	check vt_mix python3 scripts/check_vt_mix.py $(PNR_DIR)/final.def $(SLVT_MAX_PCT); \
	check clock_tree python3 scripts/check_clock_tree.py $(REPORT_DIR)/final $(SDC_FUNC) $(SDC_SHIFT) $(SDC_BIST); \
	check route_layers python3 scripts/check_route_layers.py $(PNR_DIR)/final.def $(TECH_LEF) \
	  $(SIGNAL_TOP_LAYER) $(SUPPLY_LAYERS); \
	check collars env CHECK_DEF=$(PNR_DIR)/final.def REPORT_DIR=$(OWN_DIR) PNR_DIR=$(PNR_DIR) \
	  openroad -exit -no_splash scripts/check_collars.tcl; \
	check floorplan_final env CHECK_DEF=$(PNR_DIR)/final.def CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  CHECK_STAGE=final REPORT_DIR=$(OWN_DIR) PNR_DIR=$(PNR_DIR) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl; \
	check four_state tools/xcheck.sh; \
	check bist_en $(MAKE) --no-print-directory check-bist-en; \
	echo "signoff-own: $$failed of 8 checks failed"; [ $$failed -eq 0 ]

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(REPORT_DIR) $(LOG_DIR) $(STAMP_DIR) $(BENCH_DIR) $(BUILD_DIR)/equiv $(BUILD_DIR)/pictures \
	  $(VIEWS_DIR) $(BUILD_DIR)/fault $(LYING_DIR) $(LYING_CONTROL_DIR)

# continuous integration: the function checks, the flow at full size, the early sign-off of the
# placed design and the project's own floorplan and slack checks
# The function checks and the early sign-off need no later stage, and run beside the flow to be
# reported last. signoff starts its three testbench builds together only when given 12 cores or
# more. Those builds and the mutant runs set the length of the run, so every other step runs at a
# lower priority.
CI_STAGE ?= final
CI_SIGNOFF_DIR = $(BUILD_DIR)/signoff
CI_FUNCTION_CORES ?= 15
CI_EARLY_CORES ?= 4
CI_PNR_THREADS ?= 8
ci_make = nice -n 5 $(MAKE) --no-print-directory PNR_THREADS=$(CI_PNR_THREADS)
ci_reports = $(REPORT_DIR)/place/place.txt $(if $(filter final,$(CI_STAGE)),\
  $(REPORT_DIR)/eco/eco.txt $(foreach mode,func shift bist,$(REPORT_DIR)/final/timing_$(mode).txt))

ci:
	@mkdir -p $(LOG_DIR); passed=0; failed=0; declare -A started; \
	step() { local name=$$1; shift; echo "== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "== $$name: pass at $$SECONDS s"; \
	  else failed=$$((failed + 1)); echo "== $$name: FAIL at $$SECONDS s"; fi; }; \
	beside() { local name=$$1; shift; echo "== $$name: started beside the flow at $$SECONDS s, log $(LOG_DIR)/ci_$$name.log"; \
	  { "$$@" && status=0 || status=$$?; echo "ended at $$SECONDS s"; exit $$status; } > $(LOG_DIR)/ci_$$name.log 2>&1 & \
	  started[$$name]=$$!; }; \
	finish() { local status; [ -n "$${started[$$1]:-}" ] || { echo "$$1: not started, the flow stopped before it"; return 1; }; \
	  wait $${started[$$1]} && status=0 || status=$$?; cat $(LOG_DIR)/ci_$$1.log; return $$status; }; \
	layout() { $(ci_make) place || return 1; \
	  beside early nice -n 5 signoff run signoff/$(TOP).toml --early $(PNR_DIR)/place.def -j $(CI_EARLY_CORES) \
	    --out $(CI_SIGNOFF_DIR)/early; \
	  $(ci_make) $(CI_STAGE); }; \
	beside function signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) \
	  --out $(CI_SIGNOFF_DIR)/function; \
	step flow layout; \
	step floorplan $(ci_make) check-floorplan; \
	$(if $(filter final,$(CI_STAGE)),step equiv $(ci_make) equiv EQUIV_NETLIST=$(PNR_DIR)/final.v;) \
	step reports python3 scripts/check_flow_reports.py signoff/pending $(ci_reports); \
	step bist_en $(ci_make) check-bist-en; \
	step lanes $(ci_make) bench-lanes; \
	step extra $(ci_make) bench-extra; \
	step drr $(ci_make) bench-drr; \
	step status $(ci_make) bench-status; \
	step early finish early; \
	step function finish function; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
