# Continuous integration: what .ci/run calls through 'make ci'
#
# The function checks of both levels (testbench, mutants) come from the sign-off
# command, each run in a folder of its own. The flow runs at full size as far as it
# reaches at each level, and its layouts are held to the constraints, the floorplan
# targets, the RTL and the project's own targets. A miss of the project's own checks
# passes only where signoff/pending lists the key of its target.

CI := build/ci
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_FILES := $(CHECK_MODELS) $(SLICE_RTL) $(TOP_ONLY_RTL)

# last flow stage of each level that CI reaches
CI_SLICE_STAGES := route-slice views-slice gds-slice
CI_TOP_STAGE ?= 6_final
CI_TOP_TARGET := $(if $(filter 6_final,$(CI_TOP_STAGE)),final-top,$(if $(filter 5_route,$(CI_TOP_STAGE)),route-top,cts-top))
CI_TOP_ROUTED := $(filter 5_route 6_final,$(CI_TOP_STAGE))

.PHONY: ci ci-model ci-units ci-function ci-function-slice ci-function-top ci-flow ci-slack \
  ci-layout-checks ci-targets

ci: ci-model ci-units ci-function ci-flow ci-slack ci-layout-checks ci-targets

# reference model
ci-model:
	python3 -m pytest -q model/tests

# unit testbenches, each ending in BENCH PASS
ci-units: $(addprefix $(CI)/units/,$(addsuffix .log,$(UNIT_BENCHES)))

$(CI)/units/%.log: tb/unit/%.sv $(UNIT_FILES) FORCE
	@mkdir -p $(@D)
	@echo 'unit bench: $*'
	@$(call simulate,$*,$(UNIT_FILES) $<,1,$@.run) || { tail -n 20 $@.run; exit 1; }
	@tail -n 1 $@.run | grep -qx 'BENCH PASS' || { tail -n 20 $@.run; exit 1; }
	@mv $@.run $@

# testbench and mutants of each level
ci-function: ci-function-slice ci-function-top

ci-function-slice:
	signoff run signoff/hgs_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI)/function_slice

ci-function-top:
	signoff run signoff/hgs_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI)/function_top

# the flow at full size, both levels
ci-flow:
	$(MAKE) $(CI_SLICE_STAGES)
	$(MAKE) $(CI_TOP_TARGET)

# negative slack of the flow's last stage at each level, and router or antenna violations
# left by routing, unless signoff/pending lists them; the bad cases must fail first, so that
# the checks are seen to work
ci-slack: ci-flow
	! python3 scripts/check_slack.py --level slice --stage place \
	  --report tests/cases/check_slack/negative.txt --pending tests/cases/check_slack/empty_pending
	python3 scripts/check_slack.py --level slice --stage route --hold --report $(SLICE)/5_route/summary.txt
	python3 scripts/check_slack.py --level top --stage $(CI_TOP_STAGE) --hold --report $(TOP)/$(CI_TOP_STAGE)/wns_ss.txt
	! python3 scripts/check_route.py --level top --report tests/cases/check_route/violations.txt \
	  --pending tests/cases/check_slack/empty_pending
	! python3 scripts/check_route.py --level top --report tests/cases/check_route/missing_antenna.txt \
	  --pending tests/cases/check_slack/empty_pending
	python3 scripts/check_route.py --level slice --report $(SLICE)/5_route/route.txt
	$(if $(CI_TOP_ROUTED),python3 scripts/check_route.py --level top --report $(TOP)/$(CI_TOP_STAGE)/route.txt)

# constraints before routing, floorplan and scan targets, equivalence of the routed slice and top,
# reset simulations, and scan shift on the last netlist of each level after its bad copies fail
ci-layout-checks: ci-flow
	$(MAKE) early-slice early-top check-floorplan
	$(MAKE) xcheck-slice xcheck-top
	$(MAKE) scan-sim-cases SCAN_SLICE_NETLIST=$(SLICE)/5_route.v
	$(MAKE) scan-sim-slice scan-sim-top SCAN_SLICE_NETLIST=$(SLICE)/5_route.v \
	  $(if $(CI_TOP_ROUTED),SCAN_TOP_NETLIST=$(TOP)/$(CI_TOP_STAGE).v,SCAN_TOP_DB=$(TOP)/$(CI_TOP_STAGE).odb)
	$(MAKE) eq-slice EQ_SLICE_NETLIST=$(SLICE)/5_route.v
	$(MAKE) eq-top $(if $(CI_TOP_ROUTED),EQ_TOP_NETLIST=$(TOP)/$(CI_TOP_STAGE).v)

# the project's own targets: Vt mix, hold buffers, utilization, flat timing, clock budget
#
# Each check judges several targets in one run and reads the pending list itself, key by key,
# because make's exit status cannot tell one miss from another, or a miss from a run that
# stopped. The bad cases of each check run first, so that it is seen to fail.
ci-targets: ci-flow ci-layout-checks
	@tests/cases/check_targets/run.sh
	@tests/cases/flat_timing/run.sh
	@tests/cases/clock_budget/run.sh
	@$(MAKE) check-targets-slice TARGETS_PENDING=signoff/pending
	@$(MAKE) check-targets-top TARGETS_PENDING=signoff/pending
	@$(MAKE) flat-timing TARGETS_PENDING=signoff/pending
	@$(MAKE) clock-budget TARGETS_PENDING=signoff/pending
