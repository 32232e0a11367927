# bayberry-hgs build: the slice stages here, the top's in flow/top.mk
#
# Each stage starts from the database that the stage before it saved, and runs again
# only when the content of its inputs changes: a stage depends on a file of sums
# (build/LEVEL/sums/STAGE.sum) that is rewritten only when the sum of its inputs'
# contents, the tools' versions and its settings differs from the last run.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

include tools/tools.mk

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := LVT RVT SLVT

# $(call corner_libs,SS|FF|TT)
corner_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SYNTH_LIBS := $(call corner_libs,SS)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef

# The platform bars its smallest cells to ease routing. Flops without a scan twin
# (DFFHQx4 and DFFLQx4 have Q, the others none) are barred too, and scan flops and clock
# gates are put in only by the scan swap and by the RTL's wrappers.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# Layout may size the scan flops and clock gates once they are in. The RTL's gates are
# RVT ICGx1, and the clock tree balances every flop to the slowest gated branch: sized,
# they took the insertion at SS from 327 to 275 ps (Slice, first clock tree).
LAYOUT_DONT_USE := $(filter-out SDF* ICG*,$(DONT_USE))

# $(call update_sum,FILES,SETTINGS): rewrite $@ only when the sum of the files' contents
# and the settings changes
update_sum = mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); \
  { sha256sum $(1); echo '$(TOOL_VERSIONS) $(subst ',,$(2))'; } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE help
FORCE:

help:
	@echo 'slice: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice views-slice early-slice picture-slice'
	@echo 'hand-off and sign-off: handoff check-handoff-sdc check-handoff-cases signoff (HANDOFF_BUILD=FOLDER reads another build)'

# ---------------------------------------------------------------------------
# slice

SLICE := build/slice
SLICE_FLOW := flow/slice
SLICE_TOP := hgs_slice

# The RTL files, in the order of the slice's design description.
SLICE_DESIGN := designs/hgs_slice.json
SLICE_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(SLICE_DESIGN))
TOP_ONLY_RTL := rtl/hgs_top.sv rtl/hgs_station.sv rtl/hgs_regs.sv rtl/hgs_csr_core.sv
SLICE_SDC := constraints/hgs_slice_func.sdc
SLICE_SDC_ALL := constraints/hgs_slice_common.sdc constraints/hgs_slice_func.sdc constraints/hgs_slice_shift.sdc

# settings of the layout stages, read by the scripts from the environment
SLICE_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' DONT_USE='$(LAYOUT_DONT_USE)' \
  SDC=$(SLICE_SDC) HGS_SCAN_FREE=1 DESIGN=$(SLICE_TOP) FLOW=$(SLICE_FLOW)

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice views-slice early-slice picture-slice

# synthesis
synth-slice: $(SLICE)/1_synth.v

$(SLICE)/sums/synth.sum: FORCE
	@$(call update_sum,$(SLICE_DESIGN) $(SLICE_RTL) $(SLICE_SDC_ALL) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS))

$(SLICE)/1_synth.v: $(SLICE)/sums/synth.sum
	@echo 'synthesis: $@'
	@$(call synthesize,$(SLICE_TOP),$(SLICE_RTL),$(SLICE_SDC),$@,$(SLICE)/1_synth,rst_n)
	@python3 $(SLICE_FLOW)/synth_figures.py $(SLICE)/1_synth > $(SLICE)/1_synth/figures.txt

# floorplan: outline, macros, pins, taps, power grid, scan flops
floorplan-slice: $(SLICE)/2_floorplan.odb

SLICE_FLOORPLAN_SCRIPTS := $(addprefix $(SLICE_FLOW)/,common.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl)

$(SLICE)/sums/floorplan.sum: FORCE $(SLICE)/1_synth.v
	@$(call update_sum,$(SLICE)/1_synth.v $(SLICE_SDC_ALL) $(SLICE_FLOORPLAN_SCRIPTS) $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(SLICE_LAYOUT_ENV))

$(SLICE)/2_floorplan.odb: $(SLICE)/sums/floorplan.sum
	@echo 'floorplan: $@'
	@mkdir -p $(SLICE)/2_floorplan
	@$(SLICE_LAYOUT_ENV) LIBS='$(SYNTH_LIBS) $(MACRO_LIBS)' IN=$(SLICE)/1_synth.v OUT=$@ REPORTS=$(SLICE)/2_floorplan \
	  $(call layout,$(SLICE_FLOW)/floorplan.tcl,$(SLICE)/2_floorplan/floorplan.log)

# placement: timing-driven global placement, scan chains, design repair, legal placement
place-slice: $(SLICE)/3_place.odb

SLICE_PLACE_SCRIPTS := $(addprefix $(SLICE_FLOW)/,common.tcl place.tcl scan.tcl)

$(SLICE)/sums/place.sum: FORCE $(SLICE)/2_floorplan.odb
	@$(call update_sum,$(SLICE)/2_floorplan.odb $(SLICE_SDC_ALL) $(SLICE_PLACE_SCRIPTS) $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(SLICE_LAYOUT_ENV))

$(SLICE)/3_place.odb: $(SLICE)/sums/place.sum
	@echo 'placement: $@'
	@mkdir -p $(SLICE)/3_place
	@$(SLICE_LAYOUT_ENV) LIBS='$(SYNTH_LIBS) $(MACRO_LIBS)' IN=$(SLICE)/2_floorplan.odb OUT=$@ REPORTS=$(SLICE)/3_place \
	  $(call layout,$(SLICE_FLOW)/place.tcl,$(SLICE)/3_place/place.log)
	@sed -n '/GRT-0096/,/GRT-0018/p' $(SLICE)/3_place/place.log > $(SLICE)/3_place/congestion.txt

# clock tree: the register files led on the register tree, port budgets from the built
# tree, setup and hold repair with SS and FF loaded together
cts-slice: $(SLICE)/4_cts.odb

SLICE_CTS_SCRIPTS := $(addprefix $(SLICE_FLOW)/,common.tcl clock.tcl cts.tcl)
SLICE_CORNERS_ENV = LIBS_SS='$(call corner_libs,SS) $(MACRO_LIBS)' LIBS_FF='$(call corner_libs,FF) $(MACRO_LIBS)'

# One LVT BUFx16f between the clock pin and the tree adds 17.5 ps at SS to the insertion
# inside the slice, whose tree alone measured 257 ps to the flops and 235 ps to the register
# files in the flat timing of run top_final_20, against the Plan's 280 and 250 ps.
SLICE_CLOCK_ENV := CLOCK_ROOT_DELAY_CELLS=BUFx16f_ASAP7_75t_L

$(SLICE)/sums/cts.sum: FORCE $(SLICE)/3_place.odb
	@$(call update_sum,$(SLICE)/3_place.odb $(SLICE_SDC_ALL) $(SLICE_CTS_SCRIPTS) $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(SLICE_LAYOUT_ENV) $(SLICE_CORNERS_ENV) $(SLICE_CLOCK_ENV))

$(SLICE)/4_cts.odb: $(SLICE)/sums/cts.sum
	@echo 'clock tree: $@'
	@mkdir -p $(SLICE)/4_cts
	@$(SLICE_LAYOUT_ENV) $(SLICE_CORNERS_ENV) $(SLICE_CLOCK_ENV) IN=$(SLICE)/3_place.odb OUT=$@ REPORTS=$(SLICE)/4_cts \
	  $(call layout,$(SLICE_FLOW)/cts.tcl,$(SLICE)/4_cts/cts.log)

# routing: global route and repair on it, fill, detailed route; the routed database, DEF,
# netlist and extracted SPEF
route-slice: $(SLICE)/5_route.odb

SLICE_ROUTE_SCRIPTS := $(addprefix $(SLICE_FLOW)/,common.tcl clock.tcl route.tcl)

$(SLICE)/sums/route.sum: FORCE $(SLICE)/4_cts.odb
	@$(call update_sum,$(SLICE)/4_cts.odb $(SLICE_SDC_ALL) $(SLICE_ROUTE_SCRIPTS) $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(SLICE_LAYOUT_ENV) $(SLICE_CORNERS_ENV))

$(SLICE)/5_route.odb: $(SLICE)/sums/route.sum
	@echo 'routing: $@'
	@mkdir -p $(SLICE)/5_route
	@$(SLICE_LAYOUT_ENV) $(SLICE_CORNERS_ENV) IN=$(SLICE)/4_cts.odb OUT=$@ REPORTS=$(SLICE)/5_route \
	  $(call layout,$(SLICE_FLOW)/route.tcl,$(SLICE)/5_route/route.log)

# GDS: the routed DEF merged with the cells' layouts in KLayout, cells kept as instances.
# The register file has no layout.
gds-slice: $(SLICE)/5_route.gds

GDS_PYTHON := $(or $(PYTHON_EXE),python3)
SLICE_GDS_ENV = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --allow-empty 'fakeregfile_.*'

$(SLICE)/sums/gds.sum: FORCE $(SLICE)/5_route.odb
	@$(call update_sum,$(SLICE)/5_route.def $(SLICE_FLOW)/gds.py,$(SLICE_GDS_ENV))

$(SLICE)/5_route.gds: $(SLICE)/sums/gds.sum
	@echo 'gds: $@'
	@$(GDS_PYTHON) $(SLICE_FLOW)/gds.py --def $(SLICE)/5_route.def --top $(SLICE_TOP) $(SLICE_GDS_ENV) --out $@ \
	  > $(SLICE)/5_route/gds.log 2>&1 || { tail -n 20 $(SLICE)/5_route/gds.log; exit 1; }
	@tail -n 1 $(SLICE)/5_route/gds.log

# abstract for the top level: LEF, and a timing view for each corner from a session of its
# own, with the routed slice's extracted parasitics and its clock tree's insertion
views-slice: $(SLICE)/views/hgs_slice.lef $(SLICE)/views/hgs_slice_ss.lib $(SLICE)/views/hgs_slice_tt.lib \
  $(SLICE)/views/hgs_slice_ff.lib

SLICE_VIEWS_DB := $(SLICE)/5_route.odb
SLICE_VIEWS_ENV = $(SLICE_LAYOUT_ENV) IN=$(SLICE_VIEWS_DB) SPEF=$(SLICE)/5_route.spef

$(SLICE)/sums/views.sum: FORCE $(SLICE_VIEWS_DB)
	@$(call update_sum,$(SLICE_VIEWS_DB) $(SLICE)/5_route.spef $(SLICE_SDC_ALL) $(SLICE_FLOW)/common.tcl $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/abstract.py $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(SLICE_LAYOUT_ENV))

$(SLICE)/views/hgs_slice.lef $(SLICE)/views/hgs_slice_ss.lib &: $(SLICE)/sums/views.sum
	@echo 'views: $@'
	@mkdir -p $(SLICE)/views
	@$(SLICE_VIEWS_ENV) LIBS='$(call corner_libs,SS) $(MACRO_LIBS)' CORNER=ss \
	  OUT=$(SLICE)/views/hgs_slice_ss.lib LEF_OUT=$(SLICE)/views/hgs_slice.lef \
	  $(call layout,$(SLICE_FLOW)/views.tcl,$(SLICE)/views/views_ss.log)
	@python3 $(SLICE_FLOW)/abstract.py --occupied $(SLICE)/views/hgs_slice.lef.occupied \
	  --detailed $(SLICE)/views/hgs_slice.lef.detailed --tech $(TECH_LEF) --out $(SLICE)/views/hgs_slice.lef

$(SLICE)/views/hgs_slice_tt.lib: VIEW_CORNER := TT
$(SLICE)/views/hgs_slice_ff.lib: VIEW_CORNER := FF

$(SLICE)/views/hgs_slice_tt.lib $(SLICE)/views/hgs_slice_ff.lib: $(SLICE)/views/hgs_slice_%.lib: $(SLICE)/sums/views.sum
	@echo 'views: $@'
	@mkdir -p $(SLICE)/views
	@$(SLICE_VIEWS_ENV) LIBS='$(call corner_libs,$(VIEW_CORNER)) $(MACRO_LIBS)' CORNER=$* OUT=$@ \
	  $(call layout,$(SLICE_FLOW)/views.tcl,$(SLICE)/views/views_$*.log)

# constraints and taps before routing, on the placed DEF; a failing run keeps its report
early-slice: $(SLICE)/early/report.json

.PRECIOUS: build/%/early/report.json

$(SLICE)/sums/early.sum: FORCE $(SLICE)/3_place.odb
	@$(call update_sum,$(SLICE)/3_place.def signoff/hgs_slice.toml $(wildcard signoff/*.toml) $(SLICE_SDC_ALL),)

$(SLICE)/early/report.json: $(SLICE)/sums/early.sum
	signoff run signoff/hgs_slice.toml --early $(SLICE)/3_place.def --out $(SLICE)/early > $(SLICE)/early.log 2>&1 \
	  || { tail -n 40 $(SLICE)/early.log; exit 1; }
	tail -n 3 $(SLICE)/early.log

# layout picture, drawn by OpenROAD from the placed DEF; 800 pixels is the least width
# at which it draws the cells, and the colours are then cut down to keep the file small
picture-slice: $(SLICE)/3_place.png

PICTURE_SETTINGS := width 800, quality 40-70

$(SLICE)/sums/picture.sum: FORCE $(SLICE)/3_place.odb
	@$(call update_sum,$(SLICE)/3_place.def $(SLICE_FLOW)/picture.tcl,$(PICTURE_SETTINGS))

$(SLICE)/3_place.png: $(SLICE)/sums/picture.sum
	@echo 'picture: $@'
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' DEF=$(SLICE)/3_place.def OUT=$(@:.png=_full.png) WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(SLICE_FLOW)/picture.tcl > $(SLICE)/picture.log 2>&1
	@pngquant --force --quality 40-70 --output $@ $(@:.png=_full.png)

# ---------------------------------------------------------------------------
# top level, own checks and CI, which use the kit and slice settings above

-include flow/top.mk
-include checks.mk ci.mk
include targets.mk
include handoff.mk
