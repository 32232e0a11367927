# Hand-off to chip integration and the whole sign-off run, included by the Makefile

# ---------------------------------------------------------------------------
# hand-off views: the slice's abstract, timing views and GDS, the top's merged GDS and netlists,
# and each level's parasitics and standalone constraints, all from the routed databases
#
# The routed databases are read and never rebuilt from here (make signoff builds them first).
# They are named by full path, which none of the flow's rules matches, so that make only compares
# their times. HANDOFF_BUILD points the hand-off at another build folder of the same layout.

HANDOFF_BUILD ?= build
HANDOFF ?= $(HANDOFF_BUILD)/handoff
HANDOFF_SLICE := $(abspath $(HANDOFF_BUILD)/slice)
HANDOFF_TOP := $(abspath $(HANDOFF_BUILD)/top)
HANDOFF_LOGS := $(HANDOFF)/logs

HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

# The layout extracts with the platform's one set of rules (rcx_patterns.rules), so each level
# has a single SPEF, which serves every corner.
HANDOFF_COPIES := $(addprefix $(HANDOFF)/,hgs_slice.lef $(foreach corner,$(HANDOFF_CORNERS),hgs_slice_$(corner).lib) \
  hgs_slice.gds hgs_slice.v hgs_slice.spef hgs_top.v hgs_top.spef)
HANDOFF_SDCS := $(foreach level,slice top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/hgs_$(level)_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF)/hgs_top.gds $(HANDOFF)/hgs_top_with_slices.v $(HANDOFF_SDCS)

.PHONY: handoff check-handoff-sdc check-handoff-sdc-file check-handoff-cases signoff

handoff: $(HANDOFF_VIEWS)
	@echo 'hand-off: $(HANDOFF), from $(HANDOFF_SLICE) and $(HANDOFF_TOP)'

# views as the flow wrote them
HANDOFF_COPY = @mkdir -p $(@D) && cp $< $@ && echo 'hand-off: $@ from $<'

$(HANDOFF)/hgs_slice.lef: $(HANDOFF_SLICE)/views/hgs_slice.lef
	$(HANDOFF_COPY)

$(HANDOFF)/hgs_slice_%.lib: $(HANDOFF_SLICE)/views/hgs_slice_%.lib
	$(HANDOFF_COPY)

$(HANDOFF)/hgs_slice.gds: $(HANDOFF_SLICE)/5_route.gds
	$(HANDOFF_COPY)

$(HANDOFF)/hgs_slice.v: $(HANDOFF_SLICE)/5_route.v
	$(HANDOFF_COPY)

$(HANDOFF)/hgs_slice.spef: $(HANDOFF_SLICE)/5_route.spef
	$(HANDOFF_COPY)

$(HANDOFF)/hgs_top.v: $(HANDOFF_TOP)/6_final.v
	$(HANDOFF_COPY)

$(HANDOFF)/hgs_top.spef: $(HANDOFF_TOP)/6_final.spef
	$(HANDOFF_COPY)

# The final stage's GDS already holds the slice's own layout in each of the four instances;
# it is checked against the slice's GDS before the copy. The register files have no layout.
$(HANDOFF)/hgs_top.gds: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_SLICE)/5_route.gds flow/handoff/merged_gds.py
	@mkdir -p $(@D)
	$(GDS_PYTHON) flow/handoff/merged_gds.py --gds $< --top $(TOP_DESIGN) --block $(SLICE_TOP) $(word 2,$^) 4 \
	  --allow-empty '(hgs_slice_)?fakeregfile_.*'
	$(HANDOFF_COPY)

# the top's netlist with the slice's own netlist in the same file
$(HANDOFF)/hgs_top_with_slices.v: $(HANDOFF_TOP)/6_final.v $(HANDOFF_SLICE)/5_route.v flow/handoff/join_netlists.py
	@mkdir -p $(@D)
	python3 flow/handoff/join_netlists.py --top $< --block $(word 2,$^) --out $@

# Standalone constraints of each level, mode and corner (flow/handoff/sdc.tcl): the project's
# constraints evaluated on the routed database with its parasitics, one corner a session, and
# each port delay written as a number against its clock.
handoff_words = $(subst _, ,$(patsubst hgs_%.sdc,%,$(notdir $(1))))
handoff_libs = $(call corner_libs,$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))))
handoff_kit = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)'

# $(call handoff_slice_env,CORNER) and $(call handoff_top_env,CORNER): a level's routed design and kit
handoff_slice_env = $(handoff_kit) MACRO_LEFS='$(MACRO_LEFS)' LIBS='$(call handoff_libs,$(1)) $(MACRO_LIBS)' \
  IN=$(HANDOFF_SLICE)/5_route.odb SPEF=$(HANDOFF_SLICE)/5_route.spef
handoff_top_env = $(handoff_kit) MACRO_LEFS=$(HANDOFF_SLICE)/views/hgs_slice.lef \
  LIBS='$(call handoff_libs,$(1)) $(HANDOFF_SLICE)/views/hgs_slice_$(1).lib' \
  IN=$(HANDOFF_TOP)/6_final.odb SPEF=$(HANDOFF_TOP)/6_final.spef

# $(call handoff_sdc,LEVEL,MODE_CORNER)
handoff_sdc = @mkdir -p $(@D) $(HANDOFF_LOGS) && \
  $(call handoff_$(1)_env,$(word 2,$(subst _, ,$(2)))) MODE=$(word 1,$(subst _, ,$(2))) \
  CORNER=$(word 2,$(subst _, ,$(2))) SDC=constraints/hgs_$(1)_$(word 1,$(subst _, ,$(2))).sdc OUT=$@ \
  REPORTS=$(HANDOFF_LOGS) $(call layout,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/hgs_$(1)_$(2).log) && \
  tail -n 1 $(HANDOFF_LOGS)/hgs_$(1)_$(2).log

$(HANDOFF_SDCS): LAYOUT_THREADS := 4

$(HANDOFF)/hgs_slice_%.sdc: $(HANDOFF_SLICE)/5_route.odb $(HANDOFF_SLICE)/5_route.spef $(SLICE_SDC_ALL) flow/handoff/sdc.tcl
	$(call handoff_sdc,slice,$*)

$(HANDOFF)/hgs_top_%.sdc: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_SLICE)/views/hgs_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/hgs_slice_$(corner).lib) $(TOP_SDC_ALL) flow/handoff/sdc.tcl
	$(call handoff_sdc,top,$*)

# ---------------------------------------------------------------------------
# hand-off constraints read alone by the timer on their level's routed design, with no object
# left unmatched (scripts/check_handoff_sdc.tcl, judged by scripts/check_handoff_sdc.py)

# $(call handoff_check,SDC): the file's level, mode and corner come from its name,
# hgs_LEVEL_MODE_CORNER.sdc. The judge reads the log of a session that stopped too.
handoff_check = { ( $(call handoff_$(word 1,$(call handoff_words,$(1)))_env,$(word 3,$(call handoff_words,$(1)))) \
  SDC=$(1) $(call layout,scripts/check_handoff_sdc.tcl,$(HANDOFF_LOGS)/check_$(notdir $(basename $(1))).log) ) || true; \
  python3 scripts/check_handoff_sdc.py --sdc $(1) --log $(HANDOFF_LOGS)/check_$(notdir $(basename $(1))).log \
  --name '$(call handoff_words,$(1))'; }

check-handoff-sdc check-handoff-sdc-file: LAYOUT_THREADS := 4

check-handoff-sdc: $(HANDOFF_SDCS)
	@mkdir -p $(HANDOFF_LOGS)
	@failed=0; $(foreach sdc,$(HANDOFF_SDCS),$(call handoff_check,$(sdc)) || failed=1;) exit $$failed

# one file, given as HANDOFF_CHECK_SDC, for the bad inputs
check-handoff-sdc-file:
	@mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_check,$(HANDOFF_CHECK_SDC))

# bad inputs, on which the constraints check and the GDS check must fail
check-handoff-cases: $(HANDOFF)/hgs_top_func_ss.sdc
	@tests/cases/check_handoff_sdc/run.sh $< $(HANDOFF)/cases/check_handoff_sdc
	@PYTHON_EXE=$(GDS_PYTHON) tests/cases/merged_gds/run.sh $(HANDOFF)/cases/merged_gds

# ---------------------------------------------------------------------------
# sign-off: every level from the checkout through GDS, the hand-off views, the sign-off command on
# the slice and then on the top, whose levels and power checks read the slice's run, and the
# project's own checks. It runs outside CI and takes some five hours. A failure does not stop the
# steps after it: each is run and its verdict listed in build/signoff/summary.txt, and the target
# fails unless both levels give SIGNOFF PASS and every own check passes. The own checks run
# without the pending list, so a listed miss fails here too, and the summary names the keys of a
# check's misses, those that signoff/pending lists apart from the others.
#
# The slice's views feed the top's first stages through their contents' sums, not as make
# prerequisites, so the slice is built in a make call of its own before the top.
SIGNOFF_SLICE_STAGES := route-slice views-slice gds-slice
SIGNOFF_TOP_STAGES := route-top final-top gds-top bumps-top
SIGNOFF_OWN_CHECKS := flat-timing clock-budget check-targets-slice check-targets-top scan-sim-slice scan-sim-top \
  xcheck-slice xcheck-top check-handoff-sdc
SIGNOFF_OUT := build/signoff

# Make runs a recipe line that names $(MAKE) even under make -n. The line that holds the sign-off
# runs calls make through this name instead, so that make -n signoff only shows them.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# Four jobs a level: a whole top run with eight, beside other work, ran out of the machine's
# memory (run top_signoff_8).
SIGNOFF_JOBS := 4

# $(call signoff_level,NAME): the command's run of one level, passing only on SIGNOFF PASS
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1 || true; \
  verdict=$$(tail -n 1 $(SIGNOFF_OUT)/$(1).log); echo "$(1): $$verdict" | tee -a $(SIGNOFF_OUT)/summary.txt; \
  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $(1)";; esac

# $(call signoff_listed,LOG): the keys that a check's log counts as missed, in two groups, those
# that signoff/pending lists and those that it does not
signoff_listed = awk 'NR == FNR { if ($$1 !~ /^\#/) pending[$$1] = 1; next } \
  /^[a-z0-9_]+: .*, [1-9][0-9]* of [0-9]+ missed/ { key = substr($$0, 1, index($$0, ":") - 1); \
  if (key in pending) listed = listed " " key; else unlisted = unlisted " " key } \
  END { if (listed) printf " (listed in signoff/pending:%s)", listed; if (unlisted) printf " (not listed:%s)", unlisted }' \
  signoff/pending $(1)

signoff:
	$(MAKE) $(SIGNOFF_SLICE_STAGES)
	$(MAKE) $(SIGNOFF_TOP_STAGES)
	$(MAKE) handoff
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/summary.txt
	@failed=''; \
	$(call signoff_level,hgs_slice); \
	$(call signoff_level,hgs_top); \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  log=$(SIGNOFF_OUT)/$$(echo $$check | tr - _).log; \
	  if $(SIGNOFF_MAKE) $$check TARGETS_PENDING= > $$log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed="$$failed $$check"; fi; \
	  echo "$$check: $$verdict$$($(call signoff_listed,$$log))" | tee -a $(SIGNOFF_OUT)/summary.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off: not passed:$$failed"; exit 1; fi; \
	echo 'sign-off: both levels SIGNOFF PASS and every own check passes'
