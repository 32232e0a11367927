# Top-level stages of bayberry-hgs, included by the Makefile

TOP := build/top
TOP_FLOW := flow/top
TOP_DESIGN := hgs_top

TOP_RTL = rtl/hgs_pkg.sv rtl/hgs_sync.sv rtl/hgs_clock_gate.sv $(TOP_ONLY_RTL)
TOP_SDC := constraints/hgs_top_func.sdc
TOP_SHIFT_SDC := constraints/hgs_top_shift.sdc
TOP_SDC_ALL := constraints/hgs_top_func.sdc $(TOP_SHIFT_SDC)

# the slice as a hardened block
TOP_SLICE_VIEWS ?= build/slice/views
TOP_SLICE_LEF = $(TOP_SLICE_VIEWS)/hgs_slice.lef
TOP_SLICE_SS = $(TOP_SLICE_VIEWS)/hgs_slice_ss.lib
TOP_SLICE_FF = $(TOP_SLICE_VIEWS)/hgs_slice_ff.lib

# settings of the layout stages, read by the scripts from the environment
TOP_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_SLICE_LEF)' DONT_USE='$(DONT_USE)' \
  SDC=$(TOP_SDC) HGS_SCAN_FREE=1 FLOW=$(TOP_FLOW) INPUT_HOLD_MARGIN_PS=5 CORNER_KEEPOUT_UM=3

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top gds-top bumps-top early-top picture-top picture-route-top \
  ir-probe-top \
  check-floorplan

# synthesis, with the slice as a block of its SS view
synth-top: $(TOP)/1_synth.v

$(TOP)/sums/synth.sum $(TOP)/1_synth.v: private MACRO_LIBS = $(TOP_SLICE_SS)

$(TOP)/sums/synth.sum: FORCE $(TOP_SLICE_SS)
	@$(call update_sum,$(TOP_RTL) $(TOP_SDC_ALL) $(SYNTH_SCRIPT) $(TOP_SLICE_SS),$(SYNTH_SETTINGS))

$(TOP)/1_synth.v: $(TOP)/sums/synth.sum
	$(call synthesize,$(TOP_DESIGN),$(TOP_RTL),$(TOP_SDC),$@,$(TOP)/1_synth)

# floorplan: die, slices, pins and regions from floorplan.py, then taps, grid and scan flops
floorplan-top: $(TOP)/2_floorplan.odb

TOP_FLOORPLAN_SCRIPTS := $(addprefix $(TOP_FLOW)/,floorplan.py common.tcl floorplan.tcl pdn.tcl scan.tcl)

$(TOP)/sums/floorplan.sum: FORCE $(TOP)/1_synth.v
	@$(call update_sum,$(TOP)/1_synth.v $(TOP_SLICE_LEF) $(TOP_SDC_ALL) $(TOP_FLOORPLAN_SCRIPTS) $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(TOP_LAYOUT_ENV))

$(TOP)/2_floorplan.odb: $(TOP)/sums/floorplan.sum
	mkdir -p $(TOP)/2_floorplan
	python3 $(TOP_FLOW)/floorplan.py --lef $(TOP_SLICE_LEF) --netlist $(TOP)/1_synth.v --out $(TOP)/2_floorplan \
	  > $(TOP)/2_floorplan/plan.log
	$(TOP_LAYOUT_ENV) LIBS='$(SYNTH_LIBS) $(TOP_SLICE_SS)' IN=$(TOP)/1_synth.v PLAN=$(TOP)/2_floorplan/floorplan.tcl \
	  OUT=$@ REPORTS=$(TOP)/2_floorplan $(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP)/2_floorplan/floorplan.log)

# placement: global placement, scan chains by location, timing-driven placement, repair,
# legal placement and the placed timing at SS
place-top: $(TOP)/3_place.odb

TOP_PLACE_SCRIPTS := $(addprefix $(TOP_FLOW)/,common.tcl place.tcl scan.tcl)

$(TOP)/sums/place.sum: FORCE $(TOP)/2_floorplan.odb
	@$(call update_sum,$(TOP)/2_floorplan.odb $(TOP_SDC_ALL) $(TOP_PLACE_SCRIPTS) $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(TOP_LAYOUT_ENV))

$(TOP)/3_place.odb: $(TOP)/sums/place.sum
	mkdir -p $(TOP)/3_place
	$(TOP_LAYOUT_ENV) LIBS='$(SYNTH_LIBS) $(TOP_SLICE_SS)' IN=$(TOP)/2_floorplan.odb OUT=$@ REPORTS=$(TOP)/3_place \
	  $(call layout,$(TOP_FLOW)/place.tcl,$(TOP)/3_place/place.log)

# clock tree: H-tree from the core_clk pin to the slice clock pins, station subtrees on its taps,
# then setup and hold repair on the built tree; insertion, skew and timing at SS and FF from
# global routes
cts-top: $(TOP)/4_cts.odb $(TOP)/4_cts/insertion_ss.txt $(TOP)/4_cts/insertion_ff.txt

# The plan's budget for the arrival at each slice clock pin, and the slice's insertion to its port
# registers as its clock tree stage measures it, or else the budget: 280 ps at SS and 160 ps at FF.
# The trunk is SLVT, because LVT missed the arrival by 100 ps, and the branches LVT; 150 um between
# cells gave the least delay in the estimates of the double-width rule under which the tree is built
# (flow/top/cts.tcl), and a cell at the pin saves 25 ps. The
# stations' subtrees take the slice's cells. The north writeback stations' lag is 25 ps: at 40 ps
# their aim, 330 ps at the slice pins + the slice's own insertion + the lag, stood above the 650 ps
# insertion limit by itself (651.2 ps latest in run top_route_7), while sign-off's setup from the
# north inputs into them had 32 ps to spare at SS (run top_signoff_3).
SLICE_CLOCK_REPORT := $(SLICE)/4_cts/clock.txt
slice_insertion = $(or $(shell awk '$$1 == "$(1)" && $$2 == "port_registers" && $$5 == "mean" {print $$6}' \
  $(SLICE_CLOCK_REPORT) 2>/dev/null),$(2))
SLICE_INSERTION_SS := SLICE_INSERTION_PS=$(call slice_insertion,ss,280)
SLICE_INSERTION_FF := SLICE_INSERTION_PS=$(call slice_insertion,ff,160)
# clock delay cells of the tree stage and of the final stage's lane moves
TOP_CLOCK_DELAY := CLOCK_DELAY_CELL=BUFx4f_ASAP7_75t_L CLOCK_DELAY_STAGE_PS=20
TOP_CLOCK_ENV := SLICE_ARRIVAL_PS=330 CLOCK_ESTIMATE_GAP_PS=15 $(SLICE_INSERTION_SS) CLOCK_TRUNK_CELL=BUFx16f_ASAP7_75t_SL \
  CLOCK_TREE_CELL=BUFx16f_ASAP7_75t_L CLOCK_PIN_BUFFER=1 CLOCK_SPACING_UM=150 CLOCK_PIN_REACH_UM=1.5 \
  $(TOP_CLOCK_DELAY) PORT_INPUT_LEAD_PS=35 WRITEBACK_LAG_PS=-10 WRITEBACK_LAG_EAST_PS=-22 \
  CLOCK_SUBTREE_CELLS='BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L'

TOP_CTS_SCRIPTS := $(addprefix $(TOP_FLOW)/,common.tcl cts.tcl clock_pin_view.py)

# The slice views' clock pin takes the load of an LVT BUFx16f, a tree's root, where a view
# comes from a slice without its tree.
TOP_CTS_SLICE_SS := $(TOP)/4_cts/hgs_slice_ss.lib
TOP_CTS_SLICE_FF := $(TOP)/4_cts/hgs_slice_ff.lib
TOP_CLOCK_ROOT_FF := 2.26

# Make reads the slice's insertion when it starts. A call that also builds the slice's tree would
# aim the top's tree at the old figures, so the stage stops where they have changed since.
$(TOP)/sums/cts.sum: FORCE $(TOP)/3_place.odb $(TOP_SLICE_FF)
	@test '$(SLICE_INSERTION_SS) $(SLICE_INSERTION_FF)' = \
	  'SLICE_INSERTION_PS=$(call slice_insertion,ss,280) SLICE_INSERTION_PS=$(call slice_insertion,ff,160)' || \
	  { echo "top: the slice's clock report changed after make started; run make again for the top"; exit 1; }
	@$(call update_sum,$(TOP)/3_place.odb $(TOP_SLICE_SS) $(TOP_SLICE_FF) $(TOP_SDC_ALL) $(TOP_CTS_SCRIPTS) $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(TOP_LAYOUT_ENV) $(TOP_CLOCK_ENV) $(TOP_CLOCK_ROOT_FF))

$(TOP)/4_cts.odb: $(TOP)/sums/cts.sum
	mkdir -p $(TOP)/4_cts
	python3 $(TOP_FLOW)/clock_pin_view.py $(TOP_SLICE_SS) $(TOP_CTS_SLICE_SS) --root-ff $(TOP_CLOCK_ROOT_FF)
	python3 $(TOP_FLOW)/clock_pin_view.py $(TOP_SLICE_FF) $(TOP_CTS_SLICE_FF) --root-ff $(TOP_CLOCK_ROOT_FF)
	$(TOP_LAYOUT_ENV) $(TOP_CLOCK_ENV) LIBS='$(SYNTH_LIBS) $(TOP_CTS_SLICE_SS)' FAST_LIBS='$(call corner_libs,FF) $(TOP_CTS_SLICE_FF)' \
	  IN=$(TOP)/3_place.odb OUT=$@ REPORTS=$(TOP)/4_cts $(call layout,$(TOP_FLOW)/cts.tcl,$(TOP)/4_cts/cts.log)

$(TOP)/sums/cts_report.sum: FORCE $(TOP)/4_cts.odb
	@$(call update_sum,$(TOP)/4_cts.odb $(TOP_SLICE_FF) $(TOP_FLOW)/cts_report.tcl,$(SLICE_INSERTION_SS) $(SLICE_INSERTION_FF) $(TOP_CLOCK_ROOT_FF))

$(TOP)/4_cts/insertion_ss.txt: $(TOP)/sums/cts_report.sum
	$(TOP_LAYOUT_ENV) $(SLICE_INSERTION_SS) CORNER=ss LIBS='$(SYNTH_LIBS) $(TOP_CTS_SLICE_SS)' IN=$(TOP)/4_cts.odb REPORTS=$(TOP)/4_cts \
	  $(call layout,$(TOP_FLOW)/cts_report.tcl,$(TOP)/4_cts/report_ss.log)

$(TOP)/4_cts/insertion_ff.txt: $(TOP)/sums/cts_report.sum
	$(TOP_LAYOUT_ENV) $(SLICE_INSERTION_FF) CORNER=ff LIBS='$(call corner_libs,FF) $(TOP_CTS_SLICE_FF)' IN=$(TOP)/4_cts.odb REPORTS=$(TOP)/4_cts \
	  $(call layout,$(TOP_FLOW)/cts_report.tcl,$(TOP)/4_cts/report_ff.log)

# routing: global route and repair on it in both modes, fill, detailed route on M2 to M7;
# the routed database, DEF, netlist, extracted SPEF and GDS, then insertion and timing from the
# extracted parasitics at SS and FF, and shift hold at both
route-top: $(TOP)/5_route.odb $(TOP)/5_route.gds $(addprefix $(TOP)/5_route/insertion_,ss.txt ff.txt shift_ss.txt shift_ff.txt)

TOP_ROUTE_SCRIPTS := $(addprefix $(TOP_FLOW)/,common.tcl route.tcl)

# Nets across a slice's band are held to LONG_NET_SLEW_PS in the flow's own timing, which is
# the limit of 320 ps over the 1.75 times that sign-off read on such nets (flow/top/common.tcl);
# their drivers grow through LONG_NET_CELLS in the final stage. Grown on the global routes of the
# route stage (some 2,600 cells, all nets of 150 um and more), they crowded the rows at the
# slices' pin edges, and the detailed route did not converge (465 and 549 markers in two runs,
# stopped after 17 passes and more). M3 in the channels loses most of its capacity in global
# routing.
TOP_LONG_NET_ENV := LONG_NET_SLEW_PS=180 \
  LONG_NET_CELLS='BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L'
TOP_ROUTE_ENV := CHANNEL_LAYER_ADJUSTMENTS='M3 0.9'

$(TOP)/sums/route.sum: FORCE $(TOP)/4_cts.odb
	@$(call update_sum,$(TOP)/4_cts.odb $(TOP_SLICE_SS) $(TOP_SLICE_FF) $(TOP_SDC_ALL) $(TOP_ROUTE_SCRIPTS) $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(TOP_LAYOUT_ENV) $(TOP_ROUTE_ENV))

$(TOP)/5_route.odb: $(TOP)/sums/route.sum
	mkdir -p $(TOP)/5_route
	$(TOP_LAYOUT_ENV) $(TOP_ROUTE_ENV) LIBS='$(SYNTH_LIBS) $(TOP_CTS_SLICE_SS)' FAST_LIBS='$(call corner_libs,FF) $(TOP_CTS_SLICE_FF)' \
	  IN=$(TOP)/4_cts.odb OUT=$@ REPORTS=$(TOP)/5_route $(call layout,$(TOP_FLOW)/route.tcl,$(TOP)/5_route/route.log)
	sed -n '/GRT-0096/,/GRT-0018/p' $(TOP)/5_route/route.log > $(TOP)/5_route/congestion.txt

$(TOP)/sums/route_report.sum: FORCE $(TOP)/5_route.odb
	@$(call update_sum,$(TOP)/5_route.odb $(TOP)/5_route.spef $(TOP_SLICE_SS) $(TOP_SLICE_FF) $(TOP_SDC_ALL) $(TOP_FLOW)/cts_report.tcl,$(SLICE_INSERTION_SS) $(SLICE_INSERTION_FF))

route_report_sdc = $(if $(filter shift_%,$(1)),$(TOP_SHIFT_SDC),$(TOP_SDC))
route_report_libs = $(if $(filter %ff,$(1)),$(call corner_libs,FF) $(TOP_SLICE_FF),$(SYNTH_LIBS) $(TOP_SLICE_SS))
route_report_insertion = $(if $(filter %ff,$(1)),$(SLICE_INSERTION_FF),$(SLICE_INSERTION_SS))

$(TOP)/5_route/insertion_%.txt: $(TOP)/sums/route_report.sum
	$(TOP_LAYOUT_ENV) SDC=$(call route_report_sdc,$*) $(call route_report_insertion,$*) CORNER=$* \
	  LIBS='$(call route_report_libs,$*)' IN=$(TOP)/5_route.odb SPEF=$(TOP)/5_route.spef REPORTS=$(TOP)/5_route \
	  $(call layout,$(TOP_FLOW)/cts_report.tcl,$(TOP)/5_route/report_$*.log)

# ECO on the routed top (flow/top/eco.tcl): net names, rows in the channels, slew, load, setup and
# hold repair on the routed design's own extraction, and a route of the nets that these changed;
# the final database, DEF, netlist, SPEF and GDS, with the same reports as the routing stage's
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds $(addprefix $(TOP)/6_final/insertion_,ss.txt ff.txt shift_ss.txt shift_ff.txt)

TOP_FINAL_SCRIPTS := $(addprefix $(TOP_FLOW)/,common.tcl eco.tcl eco_fix.tcl)

# Repairs of the ECO: any of design (slew, load, fanout), setup, hold and skew, or none. With design
# alone, the route of the 562 nets that it changed left 640 markers at the two crowded corners of
# the west traversal stations (x 39 um, y 220 and 441 um; run top_final_2), so none of those is
# made. Skew moves whole port station lanes towards the port registers' mean clock arrival: late
# lanes lose clock delay cells above their gates, early ones get one ahead of their gate, each
# within PORT_SKEW_LIMIT_PS - PORT_LANE_MARGIN_PS and where the lane keeps HOLD_KEEP_PS of hold and
# SETUP_KEEP_PS of setup beyond the move (flow/top/eco_fix.tcl); only the clock nets at those cells
# are routed again. Split puts a BUFx6f at the end of the M7 climb of each net over a slice that
# misses the slew limit, so that the climb and the detours beside it are driven apart. Long grows
# the drivers of the nets across a slice's band over their own limit (flow/top/common.tcl).
# Space, double spacing on those that stay over it, is not made (see space_crossings). Mid puts a
# buffer halfway along each spine net of MID_MIN_SPAN_UM and more between its driver and a load
# over the slew limit. Unhold takes out the hold cells that the extracted layout does not need:
# those whose output keeps HOLD_KEEP_PS plus twice their own delay and 5 ps of hold, at most one
# of a chain a round, up to TOP_UNHOLD_COUNT in all, none within TOP_UNHOLD_CORNER_UM of the
# outer corners of the port station columns (flow/top/eco_fix.tcl).
TOP_ECO_REPAIRS ?= long skew split mid unhold
TOP_UNHOLD_COUNT ?= 100000
TOP_UNHOLD_CORNER_UM ?= 20

# Repairs that keep the routing (flow/top/eco_fix.tcl): the grid's M8 and M9 anew at UPPER_STRAPS
# (width, pitch per net and first power strap's centre, um: M8 and M9 carry no signal, and each
# takes the deck's greatest width of 2 um at its 1 um spacing of wide wires, M9 with a strap of
# each rail under the centre of each of its bumps), the clock cells of port station registers
# that come more than PORT_SKEW_LIMIT_PS - PORT_SKEW_MARGIN_PS before the port station registers'
# mean, and
# threshold-voltage twins on paths within SETUP_MARGIN_PS of missing setup and at the drivers of
# slew misses, each taken back where hold falls under HOLD_KEEP_PS.
TOP_ECO_FIXES ?= grid clock setup slew
TOP_ECO_ENV = ECO_FIXES='$(TOP_ECO_FIXES)' UPPER_STRAPS='M8 {2.0 6.0 1.0} M9 {2.0 8.0 4.0}' PORT_SKEW_LIMIT_PS=35.45 \
  PORT_SKEW_MARGIN_PS=6 SETUP_MARGIN_PS=30 HOLD_KEEP_PS=10 PORT_LANE_MARGIN_PS=8 SETUP_KEEP_PS=10 CLOCK_DELAY_FAST_SHARE=0.55 \
  $(TOP_CLOCK_DELAY) SPLIT_MIN_CLIMB_UM=100 SPLIT_CELL=BUFx6f_ASAP7_75t_L $(TOP_LONG_NET_ENV) \
  MID_MIN_SPAN_UM=100 MID_CELL=BUFx6f_ASAP7_75t_L UNHOLD_COUNT=$(TOP_UNHOLD_COUNT) UNHOLD_WEST_X=0 UNHOLD_CORNER_UM=$(TOP_UNHOLD_CORNER_UM)

$(TOP)/sums/final.sum: FORCE $(TOP)/5_route.odb
	@$(call update_sum,$(TOP)/5_route.odb $(TOP)/5_route/route.txt $(TOP_SLICE_SS) $(TOP_SLICE_FF) $(TOP_SDC_ALL) $(TOP_FINAL_SCRIPTS) $(LAYOUT_HOOK_FILES),$(LAYOUT_SETTINGS) $(TOP_LAYOUT_ENV) $(TOP_ECO_REPAIRS) $(TOP_ECO_ENV))

$(TOP)/6_final.odb: $(TOP)/sums/final.sum
	mkdir -p $(TOP)/6_final
	$(TOP_LAYOUT_ENV) LIBS='$(SYNTH_LIBS) $(TOP_CTS_SLICE_SS)' FAST_LIBS='$(call corner_libs,FF) $(TOP_CTS_SLICE_FF)' \
	  ECO_REPAIRS='$(TOP_ECO_REPAIRS)' $(TOP_ECO_ENV) ROUTE_COUNTS=$(TOP)/5_route/route.txt \
	  IN=$(TOP)/5_route.odb OUT=$@ REPORTS=$(TOP)/6_final $(call layout,$(TOP_FLOW)/eco.tcl,$(TOP)/6_final/eco.log)

$(TOP)/sums/final_report.sum: FORCE $(TOP)/6_final.odb
	@$(call update_sum,$(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_SLICE_SS) $(TOP_SLICE_FF) $(TOP_SDC_ALL) $(TOP_FLOW)/cts_report.tcl,$(SLICE_INSERTION_SS) $(SLICE_INSERTION_FF))

$(TOP)/6_final/insertion_%.txt: $(TOP)/sums/final_report.sum
	$(TOP_LAYOUT_ENV) SDC=$(call route_report_sdc,$*) $(call route_report_insertion,$*) CORNER=$* \
	  LIBS='$(call route_report_libs,$*)' IN=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef REPORTS=$(TOP)/6_final \
	  $(call layout,$(TOP_FLOW)/cts_report.tcl,$(TOP)/6_final/report_$*.log)

# GDS: the routed DEF with the kit's cells and the routed slice's own GDS, kept as instances;
# the register files inside the slice have no layout
gds-top: $(TOP)/5_route.gds

TOP_SLICE_GDS ?= $(SLICE)/5_route.gds
TOP_GDS_ENV = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF) \
  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --block hgs_slice $(TOP_SLICE_GDS) \
  --allow-empty '(hgs_slice_)?fakeregfile_.*'

$(TOP)/sums/gds.sum: FORCE $(TOP)/5_route.odb $(TOP_SLICE_GDS)
	@$(call update_sum,$(TOP)/5_route.def $(TOP_SLICE_GDS) $(TOP_FLOW)/gds.py,$(TOP_GDS_ENV))

$(TOP)/5_route.gds: $(TOP)/sums/gds.sum
	$(GDS_PYTHON) $(TOP_FLOW)/gds.py --def $(TOP)/5_route.def --top $(TOP_DESIGN) $(TOP_GDS_ENV) --out $@ \
	  > $(TOP)/5_route/gds.log 2>&1 || { tail -n 20 $(TOP)/5_route/gds.log; exit 1; }
	tail -n 1 $(TOP)/5_route/gds.log

$(TOP)/sums/final_gds.sum: FORCE $(TOP)/6_final.odb $(TOP_SLICE_GDS)
	@$(call update_sum,$(TOP)/6_final.def $(TOP_SLICE_GDS) $(TOP_FLOW)/gds.py,$(TOP_GDS_ENV))

$(TOP)/6_final.gds: $(TOP)/sums/final_gds.sum
	$(GDS_PYTHON) $(TOP_FLOW)/gds.py --def $(TOP)/6_final.def --top $(TOP_DESIGN) $(TOP_GDS_ENV) --out $@ \
	  > $(TOP)/6_final/gds.log 2>&1 || { tail -n 20 $(TOP)/6_final/gds.log; exit 1; }
	tail -n 1 $(TOP)/6_final/gds.log

# Bump feed points for the sign-off grid and drop checks. The final stage derives them from the
# die and the M8 and M9 that it draws; a copy is committed in signoff/, because the sign-off configuration that includes it is
# also read in a clean checkout, before any flow has run.
bumps-top: signoff/hgs_top.bumps.toml

signoff/hgs_top.bumps.toml: $(TOP)/6_final.odb
	{ echo '# Bump feed points of hgs_top, generated by flow/top/eco_fix.tcl and copied by make bumps-top'; \
	  grep -v '^#' $(TOP)/6_final/bumps.toml; } > $@

# constraints and taps before routing, on the placed DEF
early-top: $(TOP)/early/report.json

$(TOP)/sums/early.sum: FORCE $(TOP)/3_place.odb
	@$(call update_sum,$(TOP)/3_place.def $(wildcard signoff/*.toml) $(TOP_SDC_ALL),)

$(TOP)/early/report.json: $(TOP)/sums/early.sum
	signoff run signoff/hgs_top.toml --early $(TOP)/3_place.def --out $(TOP)/early > $(TOP)/early.log 2>&1 \
	  || { tail -n 40 $(TOP)/early.log; exit 1; }
	tail -n 3 $(TOP)/early.log

# Static drop of the final grid by the layout tool's own analysis (flow/top/ir_probe.tcl), beside
# sign-off's ir check, which judges it; each slice draws the power of its own sign-off run
# (297.4 mW, runs/signoff.csv).
SLICE_POWER_W := 0.2974

ir-probe-top: $(TOP)/6_final/ir/ir.txt

$(TOP)/6_final/ir/ir.txt: $(TOP)/6_final.odb $(TOP_FLOW)/ir_probe.tcl
	$(TOP_LAYOUT_ENV) LIBS='$(SYNTH_LIBS) $(TOP_SLICE_SS)' IN=$(TOP)/6_final.odb REPORTS=$(TOP)/6_final/ir \
	  BUMPS=$(TOP)/6_final/bumps.toml SLICE_POWER_W=$(SLICE_POWER_W) \
	  $(call layout,$(TOP_FLOW)/ir_probe.tcl,$(TOP)/6_final/ir_probe.log)
	cat $@

# layout picture, drawn by OpenROAD from the placed DEF
picture-top: $(TOP)/3_place.png

$(TOP)/sums/picture.sum: FORCE $(TOP)/3_place.odb
	@$(call update_sum,$(TOP)/3_place.def $(TOP_FLOW)/picture.tcl,)

$(TOP)/3_place.png: $(TOP)/sums/picture.sum
	TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_SLICE_LEF)' DEF=$(TOP)/3_place.def OUT=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP)/picture.log 2>&1

# routed picture, from the routed DEF, cut down in colours to keep the file small
picture-route-top: $(TOP)/5_route.png

$(TOP)/5_route.png: $(TOP)/5_route.odb
	TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_SLICE_LEF)' DEF=$(TOP)/5_route.def OUT=$(@:.png=_full.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP)/5_route/picture.log 2>&1
	pngquant --force --quality 40-70 --output $@ $(@:.png=_full.png)

# floorplan and scan targets of both levels, on the placed DEFs and the flows' settings
check-floorplan:
	python3 scripts/check_floorplan.py --top-def $(TOP)/3_place.def --top-plan $(TOP)/2_floorplan/floorplan.json \
	  --slice-def $(SLICE)/3_place.def --slice-lef $(TOP_SLICE_LEF)
