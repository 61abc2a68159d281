GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4
VIEWS_THREADS ?= 2

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(GATESYN) --run-record $(1) $(SYNTH_SCRIPT)

# place and route, one session a stage
HOOK_DIR := tools/hooks
pnr_stage = $(LAYPNR) -no_init -no_splash -exit -threads $(PNR_THREADS) -log $(2) flow/$(1).tcl

# a session on the final layout, such as a hand-off view; its own thread count keeps the
# stages' input digests unchanged
pnr_script = VIEWS_THREADS=$(VIEWS_THREADS) $(LAYPNR) -no_init -no_splash -exit -threads $(VIEWS_THREADS) -log $(2) $(1)

# lint of the synthesizable text
tool_lint = $(GATESYN) lint --top $(TOP) --rules chip --portable --no-async --rising-only --no-three-state \
  --gate $(CLOCK_GATE_CELL) $(foreach model,$(2),--ours $(model)) $(1)

# equivalence of a netlist with the design as synthesis read it
equiv_job = tools/equiv_job.sh
equiv_run = $(EQCHECK) --config $(1)

# four-state simulation
SIM_THREADS ?= 4
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS)

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version
