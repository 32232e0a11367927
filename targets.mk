# Targets that the sign-off command does not judge: threshold voltage mix, hold buffers,
# utilization and channels of each level, flat timing across the levels, and the clock budget
#
# The flows' databases, netlists and parasitics are read, never rebuilt from here: they are no
# prerequisites of these rules, whose sums of their contents (build/targets/sums) stand in
# for them, and a missing one fails.

TARGETS := build/targets
TARGETS_TIMEOUT_S := 1800

# Stages judged: the slice's routed layout, and the top's latest stage unless one is named
# (6_final, the ECO on the routed top, once it is there).
# Until the top is routed its parasitics are estimated from its global routes.
TARGETS_SLICE_STAGE ?= 5_route
TARGETS_TOP_STAGE ?= $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(if $(wildcard $(TOP)/$(stage).odb),$(stage))))
TARGETS_TOP_ROUTED := $(filter 5_route 6_final,$(TARGETS_TOP_STAGE))
TARGETS_STAGES = top $(TARGETS_TOP_STAGE), parasitics $(FLAT_PARASITICS); slice $(TARGETS_SLICE_STAGE), extracted

# $(call targets_layout,SCRIPT,LOG): a run of the layout tool, bounded in time
targets_layout = timeout $(TARGETS_TIMEOUT_S) env $(call layout,$(1),$(2))

# $(call targets_stage,LEVEL,FOLDER,STAGE): the stage's layout must be there
targets_stage = test -n '$(3)' -a -f $(2)/$(3).def || { echo '$(1): no layout $(2)/$(3).def'; exit 1; }

# Each check below counts the misses of each of its targets under a key of its own and ends with
# one line a key. Given a pending list as TARGETS_PENDING, a check passes a miss whose key the
# list holds, and fails on a row of its own key whose target is met. Without one, every miss
# fails. A check that cannot judge its input stops with status 2, whatever the list holds.
TARGETS_PENDING ?=
targets_pending = $(if $(TARGETS_PENDING),--pending $(TARGETS_PENDING))

.PHONY: targets check-targets-slice check-targets-top flat-timing clock-budget targets-cases

targets: check-targets-slice check-targets-top flat-timing clock-budget

# ---------------------------------------------------------------------------
# threshold voltage mix, hold buffers and utilization, from the final DEF and the Liberty cell names
# (keys slice_slvt_share, slice_hold_buffers, slice_utilization, top_slvt_share, top_hold_buffers,
# top_channel_widths)

check-targets-slice:
	@$(call targets_stage,slice,$(SLICE),$(TARGETS_SLICE_STAGE))
	@echo 'targets: slice at $(TARGETS_SLICE_STAGE)'
	@python3 scripts/check_targets.py --level slice --def $(SLICE)/$(TARGETS_SLICE_STAGE).def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(SYNTH_LIBS) $(MACRO_LIBS) $(targets_pending)

# Channel widths come from the floorplan check, whose line on them must be there and pass.
check-targets-top:
	@$(call targets_stage,top,$(TOP),$(TARGETS_TOP_STAGE))
	@echo 'targets: top at $(TARGETS_TOP_STAGE)'
	@mkdir -p $(TARGETS)
	@python3 scripts/check_floorplan.py --level top --top-def $(TOP)/$(TARGETS_TOP_STAGE).def \
	  --top-plan $(TOP)/2_floorplan/floorplan.json --slice-def $(SLICE)/$(TARGETS_SLICE_STAGE).def \
	  --slice-lef $(TOP_SLICE_LEF) > $(TARGETS)/floorplan_top.txt 2>&1 || true
	@python3 scripts/check_targets.py --level top --def $(TOP)/$(TARGETS_TOP_STAGE).def \
	  --lef $(CELL_LEFS) $(TOP_SLICE_LEF) --liberty $(SYNTH_LIBS) --floorplan-report $(TARGETS)/floorplan_top.txt \
	  $(targets_pending)

# ---------------------------------------------------------------------------
# flat timing: the top with its four slices as netlists, each level's parasitics, the top's
# constraints of each mode, SS and FF in runs of their own (keys flat_setup_MODE_CORNER and
# flat_hold_MODE_CORNER, e.g. flat_hold_func_ff)

FLAT := $(TARGETS)/flat_$(TARGETS_TOP_STAGE)
FLAT_SLICE_NETLIST := $(SLICE)/$(TARGETS_SLICE_STAGE).v
FLAT_SLICE_SPEF := $(SLICE)/$(TARGETS_SLICE_STAGE).spef
FLAT_TOP_NETLIST = $(if $(TARGETS_TOP_ROUTED),$(TOP)/$(TARGETS_TOP_STAGE).v,$(TOP_ESTIMATE).v)
FLAT_TOP_SPEF = $(if $(TARGETS_TOP_ROUTED),$(TOP)/$(TARGETS_TOP_STAGE).spef,$(TOP_ESTIMATE)_estimated.spef)
FLAT_PARASITICS := $(if $(TARGETS_TOP_ROUTED),extracted,estimated from global routes)
FLAT_RUNS := func_ss func_ff shift_ss shift_ff

# The rules below name their targets, so that make keeps each once it is made.
TOP_ESTIMATE := $(TARGETS)/top_$(TARGETS_TOP_STAGE)
FLAT_REPORTS := $(addprefix $(FLAT)/,$(addsuffix .txt,$(FLAT_RUNS)))
FLAT_SUMS := $(addprefix $(FLAT)/sums/,$(addsuffix .sum,$(FLAT_RUNS)))

# the unrouted top's netlist and estimated parasitics
$(TOP_ESTIMATE)_netlist.sum: FORCE
	@$(call targets_stage,top,$(TOP),$(TARGETS_TOP_STAGE))
	@$(call update_sum,$(TOP)/$(TARGETS_TOP_STAGE).odb scripts/write_netlist.tcl,)

$(TOP_ESTIMATE).v: $(TOP_ESTIMATE)_netlist.sum
	@echo 'netlist: $(TOP)/$(TARGETS_TOP_STAGE).odb'
	@$(call check_netlist,$(TOP)/$(TARGETS_TOP_STAGE).odb,$@,$(TOP_ESTIMATE)_netlist.log) \
	  || { tail -n 20 $(TOP_ESTIMATE)_netlist.log; exit 1; }

$(TOP_ESTIMATE)_parasitics.sum: FORCE
	@$(call targets_stage,top,$(TOP),$(TARGETS_TOP_STAGE))
	@$(call update_sum,$(TOP)/$(TARGETS_TOP_STAGE).odb $(TOP_SLICE_LEF) $(TOP_SLICE_SS) $(TOP_FLOW)/common.tcl \
	  scripts/estimate_parasitics.tcl,$(TOP_LAYOUT_ENV))

$(TOP_ESTIMATE)_estimated.spef: LAYOUT_THREADS := 4
$(TOP_ESTIMATE)_estimated.spef: $(TOP_ESTIMATE)_parasitics.sum
	@echo 'parasitics: $(TOP)/$(TARGETS_TOP_STAGE).odb, estimated from global routes'
	@$(TOP_LAYOUT_ENV) LIBS='$(SYNTH_LIBS) $(TOP_SLICE_SS)' IN=$(TOP)/$(TARGETS_TOP_STAGE).odb OUT=$@.part \
	  $(call targets_layout,scripts/estimate_parasitics.tcl,$(TOP_ESTIMATE)_estimated.log)
	@mv $@.part $@

# one run for each mode and corner, one after another, with 8 threads each
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_upper = $(subst s,S,$(subst f,F,$(1)))

$(FLAT_SUMS): $(FLAT)/sums/%.sum: FORCE $(if $(TARGETS_TOP_ROUTED),,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF))
	@$(call update_sum,$(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
	  constraints/hgs_top_$(call flat_mode,$*).sdc scripts/flat_timing.tcl,$(call corner_libs,$(call flat_upper,$(call flat_corner,$*))))

$(FLAT_REPORTS): LAYOUT_THREADS := 8
$(FLAT_REPORTS): $(FLAT)/%.txt: $(FLAT)/sums/%.sum
	@echo 'flat timing: $(call flat_mode,$*) at $(call flat_corner,$*), $(TARGETS_STAGES)'
	@MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) SDC=constraints/hgs_top_$(call flat_mode,$*).sdc \
	  LIBS='$(call corner_libs,$(call flat_upper,$(call flat_corner,$*))) $(MACRO_LIBS)' \
	  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) REPORTS=$(@D) $(if $(filter func_%,$*),CLOCKS=1) \
	  $(call targets_layout,scripts/flat_timing.tcl,$(@D)/$*.log)

flat-timing: $(FLAT)/func_ss.txt .WAIT $(FLAT)/func_ff.txt .WAIT $(FLAT)/shift_ss.txt .WAIT $(FLAT)/shift_ff.txt
	@python3 scripts/flat_timing_report.py --stages '$(TARGETS_STAGES)' --table $(TARGETS)/flat_timing.rst $(FLAT_REPORTS) \
	  $(targets_pending)

# ---------------------------------------------------------------------------
# clock budget: arrival and insertion of each slice against the plan, skew in each slice, across
# the unit and at the port registers across the spine, from the functional flat runs (keys
# clock_budget_pin, clock_budget_flops, clock_budget_register_files, clock_insertion,
# clock_slice_skew, clock_unit_skew, port_register_skew, and port_register_offset for the 25 ps
# working target)

clock-budget: $(FLAT)/func_ss.txt .WAIT $(FLAT)/func_ff.txt
	@python3 scripts/clock_budget.py --plan doc/plan.rst --ss $(FLAT)/clock_ss.tsv --ff $(FLAT)/clock_ff.tsv \
	  --stages '$(TARGETS_STAGES)' --table $(TARGETS)/clock_budget.rst $(targets_pending)

# ---------------------------------------------------------------------------
# bad inputs, on which each check must fail

targets-cases:
	@tests/cases/check_targets/run.sh
	@tests/cases/flat_timing/run.sh
	@mkdir -p $(TARGETS)/cases
	@! MODE=func CORNER=ss SDC=constraints/hgs_top_func.sdc LIBS='$(call corner_libs,SS) $(MACRO_LIBS)' \
	  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  TOP_SPEF=tests/cases/flat_timing/absent.spef REPORTS=$(TARGETS)/cases/flat_run \
	  $(call targets_layout,scripts/flat_timing.tcl,$(TARGETS)/cases/flat_run.log)
	@grep -m1 'flat timing: cannot read' $(TARGETS)/cases/flat_run.log
	@echo 'as it must: the flat run stops on a file that it cannot read'
	@tests/cases/clock_budget/run.sh
