# Continuous integration: what .ci/run calls through 'make ci'
#
# The function checks of both levels (testbench, mutants) come from the sign-off
# command, each run in a folder of its own. The flow runs at full size as far as it
# reaches at each level, and its placed databases are held to the constraints, the
# floorplan targets and the RTL.

CI := build/ci
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_FILES := $(CHECK_MODELS) $(SLICE_RTL) $(TOP_ONLY_RTL)

.PHONY: ci ci-model ci-units ci-function ci-function-slice ci-function-top ci-flow ci-slack ci-layout-checks

ci: ci-model ci-units ci-function ci-flow ci-slack ci-layout-checks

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
	signoff run signoff/hgs_slice.toml --only lock,design,bench,mutants --out $(CI)/function_slice

ci-function-top:
	signoff run signoff/hgs_top.toml --only lock,design,bench,mutants --out $(CI)/function_top

# the flow at full size, both levels
ci-flow: place-slice views-slice place-top

# constraints before routing, floorplan and scan targets, equivalence, reset and scan simulations
ci-layout-checks: ci-flow
	$(MAKE) early-slice early-top check-floorplan checks

# negative slack of the flow's last stage at each level, unless signoff/pending lists it;
# the bad case must fail first, so that the check is seen to work
ci-slack: ci-flow
	! python3 scripts/check_slack.py --level slice --stage place \
	  --report tests/cases/check_slack/negative.txt --pending tests/cases/check_slack/empty_pending
	python3 scripts/check_slack.py --level slice --stage place --report $(SLICE)/3_place/summary.txt
	python3 scripts/check_slack.py --level top --stage place --report $(TOP)/3_place/wns.txt
