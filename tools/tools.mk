# Commands of synthesis (gatesyn), layout (laypnr), simulation (poppy) and equivalence (eqcheck)

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# versions, part of every stage's input sum
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# synthesis
SYNTH_THREADS := 4
SYNTH_KEEP_MIN_SIZE := 1000
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_SETTINGS = $(SYNTH_THREADS) $(SYNTH_KEEP_MIN_SIZE) $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE)

# $(call synthesize,TOP,RTL FILES,SDC,NETLIST,REPORT FOLDER,RESET INPUTS)
synthesize = mkdir -p $(5) && \
  SYNTH_TOP=$(1) SYNTH_RTL='$(2)' SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_REPORTS=$(5) SYNTH_RESETS='$(6)' \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_KEEP_MIN_SIZE=$(SYNTH_KEEP_MIN_SIZE) \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
  gatesyn $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1 || { tail -n 30 $(5)/synth.log; exit 1; }

# layout: the scripts keep to OpenROAD's commands, and the hooks below hold the layout
# tool's own settings, which a script sources at the point named by the file
LAYOUT_THREADS := 8
LAYOUT_HOOKS := $(abspath $(TOOLS_DIR)/hooks)
LAYOUT_HOOK_FILES := $(wildcard $(TOOLS_DIR)/hooks/*.tcl)
LAYOUT_SETTINGS = $(LAYOUT_THREADS)

# $(call layout,SCRIPT,LOG)
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -n 30 $(2); exit 1; }

# simulation
SIM_THREADS := 4

# $(call simulate,TOP,FILES,SEED,LOG)
simulate = poppy sim --threads $(SIM_THREADS) --top $(1) --seed $(3) $(2) > $(4) 2>&1

# equivalence
EQUIV_THREADS := 4

# $(call equivalence,JOB,LOG): the job file names its inputs and holds 'threads: $(EQUIV_THREADS)'
equivalence = eqcheck --config $(1) > $(2) 2>&1
