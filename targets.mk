# Targets that the sign-off command does not judge: threshold voltage mix, hold buffers,
# utilization and channels of each level

TARGETS := build/targets

# Stages judged: the slice's routed layout, and the top's latest stage unless one is named.
TARGETS_SLICE_STAGE ?= 5_route
TARGETS_TOP_STAGE ?= $(lastword $(foreach stage,3_place 4_cts 5_route,$(if $(wildcard $(TOP)/$(stage).odb),$(stage))))

# $(call targets_stage,LEVEL,FOLDER,STAGE): the stage's layout must be there
targets_stage = test -n '$(3)' -a -f $(2)/$(3).def || { echo '$(1): no layout $(2)/$(3).def'; exit 1; }

.PHONY: targets check-targets-slice check-targets-top targets-cases

targets: check-targets-slice check-targets-top

# ---------------------------------------------------------------------------
# threshold voltage mix, hold buffers and utilization, from the final DEF and the Liberty cell names

check-targets-slice:
	@$(call targets_stage,slice,$(SLICE),$(TARGETS_SLICE_STAGE))
	@echo 'targets: slice at $(TARGETS_SLICE_STAGE)'
	@python3 scripts/check_targets.py --level slice --def $(SLICE)/$(TARGETS_SLICE_STAGE).def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(SYNTH_LIBS) $(MACRO_LIBS)

# Channel widths come from the floorplan check, whose line on them must be there and pass.
check-targets-top:
	@$(call targets_stage,top,$(TOP),$(TARGETS_TOP_STAGE))
	@echo 'targets: top at $(TARGETS_TOP_STAGE)'
	@mkdir -p $(TARGETS)
	@python3 scripts/check_floorplan.py --level top --top-def $(TOP)/$(TARGETS_TOP_STAGE).def \
	  --top-plan $(TOP)/2_floorplan/floorplan.json --slice-def $(SLICE)/$(TARGETS_SLICE_STAGE).def \
	  --slice-lef $(TOP_SLICE_LEF) > $(TARGETS)/floorplan_top.txt 2>&1 || true
	@python3 scripts/check_targets.py --level top --def $(TOP)/$(TARGETS_TOP_STAGE).def \
	  --lef $(CELL_LEFS) $(TOP_SLICE_LEF) --liberty $(SYNTH_LIBS) --floorplan-report $(TARGETS)/floorplan_top.txt

# ---------------------------------------------------------------------------
# bad inputs, on which each check must fail

targets-cases:
	@tests/cases/check_targets/run.sh
