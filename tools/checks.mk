# Commands of the project's own checks: simulation (poppy), netlists of layout databases
# (laypnr), references (gatesyn) and equivalence (eqcheck)

CHECK_SIM_TIMEOUT_S := 1800
CHECK_NETLIST_TIMEOUT_S := 600
CHECK_EQUIV_BUDGET_S := 3000
CHECK_NETLIST_THREADS := 4

# $(call check_simulate,TOP,FILES,LOG): four-state run from an unknown start
check_simulate = timeout $(CHECK_SIM_TIMEOUT_S) poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps \
  --top $(1) --seed 1 $(2) > $(3) 2>&1

# $(call check_gate_simulate,TOP,FILES,LOG): the same on a netlist, with the cells' paths and
# timing checks off
check_gate_simulate = timeout $(CHECK_SIM_TIMEOUT_S) poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps \
  -nospecify --top $(1) --seed 1 $(2) > $(3) 2>&1

# $(call check_netlist,DATABASE,NETLIST,LOG): Verilog netlist of a layout database
check_netlist = IN=$(1) OUT=$(2) timeout $(CHECK_NETLIST_TIMEOUT_S) \
  laypnr -threads $(CHECK_NETLIST_THREADS) -no_splash -exit scripts/write_netlist.tcl > $(3) 2>&1

# $(call check_reference,TOP,LIBS,SOURCES,FOLDER,BLACK BOXES): FOLDER/in/ref.v and ref.v.boxes,
# the RTL as the equivalence checker's reference, without the scan outputs
check_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(5)) \
  --remove-port scan_out --ignore-assertions --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(3) \
  > $(4)/reference.log 2>&1

# $(call check_equivalence,FOLDER,TOP,LIBS,CLOCKS): proves FOLDER/in/net.v equal to FOLDER/in/ref.v,
# with the synthesis stages in FOLDER/in/stages as hints. The checker refuses a path through
# a symbolic link and inputs in its working folder, so it runs in the real FOLDER on inputs
# one folder below. The reference holds x where the RTL reads past an array's end, so x is a
# don't-care. Only exit 0 with its verdict line passes.
check_yaml_list = [$(subst $(check_space),$(check_comma) ,$(patsubst %,'%',$(strip $(1))))]
check_space := $(subst ,, )
check_comma := ,

check_equivalence = ( cd "$$(realpath $(1))" && { \
  echo 'input_paths:'; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: $(call check_yaml_list,$(abspath $(3)))"; \
  echo 'mode: replace'; \
  echo 'golden_x: dont_care'; \
  echo 'coarse_cells: true'; \
  echo "clock: $(call check_yaml_list,$(4))"; \
  $(if $(word 2,$(4)),echo 'control_rule: off';) \
  echo 'constants: {scan_en: 0}'; \
  echo "hints: ['in/stages']"; \
  echo "report_json: 'report.json'"; \
  echo 'budget_wall_s: $(CHECK_EQUIV_BUDGET_S)'; \
  echo 'threads: $(EQUIV_THREADS)'; \
  } > job.yaml && \
  timeout $$(( $(CHECK_EQUIV_BUDGET_S) + 300 )) eqcheck --config job.yaml > equivalence.log 2>&1 && \
  grep -q 'Verdict: EQUIVALENT (exit 0)' equivalence.log )

# $(call check_equivalence_verdict,FOLDER): the checker's verdict line
check_equivalence_verdict = grep -o 'Verdict: .*' $(1)/equivalence.log | cut -c1-400 || echo 'no verdict in $(1)/equivalence.log'
