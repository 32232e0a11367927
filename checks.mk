# Checks beside the sign-off command: four-state reset, equivalence and scan shift

include tools/checks.mk

CHECKS := build/checks
CHECK_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv

# the top's RTL with its slices, in the order of its design description
TOP_DESIGN_JSON := designs/hgs_top.json
TOP_FULL_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(TOP_DESIGN_JSON))

.PHONY: checks xcheck-slice xcheck-top eq-slice eq-top scan-sim-slice scan-sim-top scan-sim-cases

checks: xcheck-slice xcheck-top eq-slice eq-top scan-sim-slice scan-sim-top

# $(call expect_pass,LOG,WORD): the run printed 'WORD PASS'; its summary lines are shown
expect_pass = grep '^$(2) ' $(1) | grep -v '^$(2) at ' | tail -n 60; grep -qx '$(2) PASS' $(1)

# ---------------------------------------------------------------------------
# four-state reset simulation on the RTL

XCHECK_SLICE_RTL ?= $(SLICE_RTL)
XCHECK_TOP_RTL ?= $(TOP_FULL_RTL)

xcheck-slice: $(XCHECK_SLICE_RTL) $(CHECK_MODELS) tb/xcheck/hgs_slice_xcheck_tb.sv
	@mkdir -p $(CHECKS)/xcheck
	@echo 'four-state reset: slice'
	@$(call check_simulate,hgs_slice_xcheck_tb,$^,$(CHECKS)/xcheck/slice.log) \
	  || { grep -v '^XCHECK at ' $(CHECKS)/xcheck/slice.log | tail -n 30; exit 1; }
	@$(call expect_pass,$(CHECKS)/xcheck/slice.log,XCHECK)

xcheck-top: $(TOP_DESIGN_JSON) $(XCHECK_TOP_RTL) $(CHECK_MODELS) tb/xcheck/hgs_top_xcheck_tb.sv
	@mkdir -p $(CHECKS)/xcheck
	@echo 'four-state reset: top'
	@$(call check_simulate,hgs_top_xcheck_tb,$(filter-out $<,$^),$(CHECKS)/xcheck/top.log) \
	  || { grep -v '^XCHECK at ' $(CHECKS)/xcheck/top.log | tail -n 30; exit 1; }
	@$(call expect_pass,$(CHECKS)/xcheck/top.log,XCHECK)

# ---------------------------------------------------------------------------
# equivalence of a level's netlist with its RTL, scan_en held low and scan_out left out
#
# The synthesized netlists are checked by default, and the routed ones can be given as
# EQ_SLICE_NETLIST and EQ_TOP_NETLIST. The synthesis stages guide the search for either.

EQ_SLICE_NETLIST ?= $(SLICE)/1_synth.v
EQ_SLICE_HINTS ?= $(SLICE)/1_synth/stages
EQ_TOP_NETLIST ?= $(TOP)/1_synth.v
EQ_TOP_HINTS ?= $(TOP)/1_synth/stages

# $(call equivalence_inputs,FOLDER,TOP,NETLIST,HINTS)
equivalence_inputs = rm -rf $(1) && mkdir -p $(1)/in && \
  python3 scripts/remove_ports.py $(3) $(1)/in/net.v --top $(2) --port scan_out && \
  cp -r $(4) $(1)/in/stages

eq-slice: $(EQ_SLICE_NETLIST) $(SLICE_RTL)
	@echo 'equivalence: $(EQ_SLICE_NETLIST) against the slice RTL'
	@test -d $(EQ_SLICE_HINTS) || { echo 'no synthesis stages in $(EQ_SLICE_HINTS)'; exit 1; }
	@$(call equivalence_inputs,$(CHECKS)/eq/slice,$(SLICE_TOP),$(EQ_SLICE_NETLIST),$(EQ_SLICE_HINTS))
	@$(call check_reference,$(SLICE_TOP),$(SYNTH_LIBS) $(MACRO_LIBS),$(SLICE_RTL),$(CHECKS)/eq/slice,) \
	  || { tail -n 20 $(CHECKS)/eq/slice/reference.log; exit 1; }
	@status=0; $(call check_equivalence,$(CHECKS)/eq/slice,$(SLICE_TOP),$(SYNTH_LIBS) $(MACRO_LIBS),core_clk) || status=$$?; \
	  $(call check_equivalence_verdict,$(CHECKS)/eq/slice); exit $$status

# The slices are black boxes, compared at their pins.
eq-top: $(EQ_TOP_NETLIST) $(TOP_DESIGN_JSON) $(TOP_FULL_RTL)
	@echo 'equivalence: $(EQ_TOP_NETLIST) against the top RTL, slices as black boxes'
	@test -d $(EQ_TOP_HINTS) || { echo 'no synthesis stages in $(EQ_TOP_HINTS)'; exit 1; }
	@$(call equivalence_inputs,$(CHECKS)/eq/top,$(TOP_DESIGN),$(EQ_TOP_NETLIST),$(EQ_TOP_HINTS))
	@$(call check_reference,$(TOP_DESIGN),$(SYNTH_LIBS),$(TOP_FULL_RTL),$(CHECKS)/eq/top,$(SLICE_TOP)) \
	  || { tail -n 20 $(CHECKS)/eq/top/reference.log; exit 1; }
	@status=0; $(call check_equivalence,$(CHECKS)/eq/top,$(TOP_DESIGN),$(SYNTH_LIBS),core_clk hclk) || status=$$?; \
	  $(call check_equivalence_verdict,$(CHECKS)/eq/top); exit $$status

# ---------------------------------------------------------------------------
# scan shift through every chain of the netlists that are signed off and handed off
#
# The chains are stitched at placement, but the clock tree, hold repair and the top's final
# stage change the cells on them afterwards, so the shift runs on each level's last netlist:
# the routed slice and the top's final stage. The top runs with the slice's netlist in each
# slice. Another netlist can be given as SCAN_SLICE_NETLIST or SCAN_TOP_NETLIST, and a top that
# is not routed yet as its database, SCAN_TOP_DB, from which a netlist is written.

SCAN_SLICE_NETLIST ?= $(SLICE)/5_route.v
SCAN_TOP_DB ?=
SCAN_TOP_NETLIST ?= $(if $(SCAN_TOP_DB),$(CHECKS)/scan/top/netlist.v,$(TOP)/6_final.v)
SCAN_TOP_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
SCAN_SLICE_CHAINS := 8
SCAN_TOP_CHAINS := 42

# Cell models from the kit, in each threshold flavour, with fill, tap and decap cells. The RVT
# ICGx1 that the RTL's clock gate wrapper names comes from sim/; layout sizes the gates, and
# every other size and flavour is the kit's.
SCAN_CELLS := $(CHECKS)/scan/cells.v
SCAN_KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_MODELS := $(SCAN_CELLS) sim/ICGx1_ASAP7_75t_R.sv tb/scan/fakeregfile_128x64.sv

$(SCAN_CELLS): $(SCAN_KIT_MODELS) scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $(SCAN_KIT_MODELS) --skip ICGx1_ASAP7_75t_R --output $@

ifneq ($(SCAN_TOP_DB),)
$(CHECKS)/scan/top/netlist.v: $(SCAN_TOP_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@$(call check_netlist,$<,$@,$(@D)/netlist.log) || { tail -n 20 $(@D)/netlist.log; exit 1; }
endif

scan-sim-slice: $(SCAN_SLICE_NETLIST) $(SCAN_MODELS) tb/scan/hgs_scan_shift.sv tb/scan/hgs_slice_scan_tb.sv
	@echo 'scan shift: $(SCAN_SLICE_NETLIST)'
	@mkdir -p $(CHECKS)/scan/slice
	@python3 scripts/scan_chains.py $(SCAN_SLICE_NETLIST) --top $(SLICE_TOP) --chains $(SCAN_SLICE_CHAINS) \
	  --table $(CHECKS)/scan/slice/chains.tsv --plusargs $(CHECKS)/scan/slice/chains.f
	@$(call check_gate_simulate,hgs_slice_scan_tb,-f $(CHECKS)/scan/slice/chains.f $(SCAN_MODELS) \
	  $(SCAN_SLICE_NETLIST) tb/scan/hgs_scan_shift.sv tb/scan/hgs_slice_scan_tb.sv,$(CHECKS)/scan/slice/shift.log) \
	  || { grep -v '^SCAN' $(CHECKS)/scan/slice/shift.log | tail -n 20; grep '^SCAN' $(CHECKS)/scan/slice/shift.log; exit 1; }
	@$(call expect_pass,$(CHECKS)/scan/slice/shift.log,SCAN)

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE_NETLIST) $(SCAN_MODELS) tb/scan/hgs_scan_shift.sv tb/scan/hgs_top_scan_tb.sv
	@echo 'scan shift: $(SCAN_TOP_NETLIST) with $(SCAN_TOP_SLICE_NETLIST) in each slice'
	@mkdir -p $(CHECKS)/scan/top
	@python3 scripts/scan_chains.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE_NETLIST) --top $(TOP_DESIGN) \
	  --chains $(SCAN_TOP_CHAINS) --table $(CHECKS)/scan/top/chains.tsv --plusargs $(CHECKS)/scan/top/chains.f
	@$(call check_gate_simulate,hgs_top_scan_tb,-f $(CHECKS)/scan/top/chains.f $(SCAN_MODELS) \
	  $(SCAN_TOP_SLICE_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/hgs_scan_shift.sv tb/scan/hgs_top_scan_tb.sv,$(CHECKS)/scan/top/shift.log) \
	  || { grep -v '^SCAN' $(CHECKS)/scan/top/shift.log | tail -n 20; grep '^SCAN' $(CHECKS)/scan/top/shift.log; exit 1; }
	@$(call expect_pass,$(CHECKS)/scan/top/shift.log,SCAN)

# bad copies of the slice's netlist, on which the scan shift check must fail
scan-sim-cases: $(SCAN_SLICE_NETLIST)
	@tests/cases/scan_shift/run.sh $< $(CHECKS)/scan/cases
