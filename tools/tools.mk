# TOOLS
# The flow's own scripts use only OpenROAD commands; these are the programs
# that run them today.
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# HOOKS
# Steps of the flow that need a command of the router's own source a file
# from this folder.
export FLOW_HOOKS := $(abspath tools/hooks)

# SYNTHESIS
# $(call synthesize,OUT_DIR,ALU_LANES,KEEP_HIERARCHY)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) constraints/iau_func.sdc $(RTL_FILES)

# $(call synthesis_summary,LOG) prints the cells, area and clock estimate.
synthesis_summary = grep -h "FLOW-040" $(1)

# LAYOUT STAGES
# $(call layout_stage,SCRIPT,LOG)
layout_stage = $(PNR_TOOL) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# $(call equivalence,OUT_DIR,SYNTH_DIR,NETLIST,REFERENCE,CONSTANTS)
# The checker refuses inputs in its working folder and paths through a link,
# so it runs in the real folder with copies of its inputs one level below.
# REFERENCE names the reference that synthesis wrote in SYNTH_DIR, and
# CONSTANTS, if given, holds inputs such as {scan_en: 0}.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
# $(call reference_scan_off,OUT_FILE,ALU_LANES)
# The routed netlist drives scan_out from the chains, which the RTL ties low,
# so its reference is written from the RTL without those outputs.
reference_scan_off = $(SYNTH_TOOL) ref --top iau -G ALU_LANES=$(2) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  --remove-port scan_out -o $(1) --findings $(basename $(1)).found $(RTL_FILES)

define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(3) $(1)/in/iau.v
	cp -r $(2)/$(4).v $(2)/$(4).v.boxes $(2)/hints $(1)/in/
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(4).v', 'in/$(4).v.boxes']" \
	  "  - ['in/iau.v', 'in/$(4).v.boxes']" \
	  "verilog_design1_top: 'iau'" \
	  "verilog_design2_top: 'iau'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "reset: {rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(2)/reference.found && echo dont_care || echo free)" \
	  "clock_gates: as_enables" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "hints: ['in/hints']" \
	  $(if $(5),"constants: $(5)") \
	  "threads: 8" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" > $(1)/job.yaml
	cd $$(readlink -f $(1)) && $(EQUIV_TOOL) --config job.yaml > log.txt 2>&1; status=$$?; tail -5 log.txt; exit $$status
endef
comma := ,

# FOUR-STATE SIMULATION
# $(call four_state_sim,FILES,TOP,LOG)
four_state_sim = $(SIM_TOOL) sim $(1) --top $(2) --threads 4 > $(3) 2>&1

# $(call scan_shift_sim,FILE_LIST,CHAIN_FILE,LOG)
scan_shift_sim = $(SIM_TOOL) sim -f $(1) --top scan_shift_tb -nospecify --threads 4 +chains=$(2) > $(3) 2>&1

# $(call bench_sim,FILE_LIST,TOP,PLUSARGS,LOG)
bench_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --threads 4 $(3) > $(4) 2>&1

# $(call netlist_sim,FILE_LIST,TOP,PLUSARGS,LOG[,SAIF,SCOPE,FROM_PS])
# A netlist runs with the kit's cell models and without their specify blocks.
# With SAIF given, the switching activity of the nets below SCOPE is written
# there, counted from FROM_PS (ticks of 1 ps) to the end of the run.
netlist_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --threads 4 -nospecify $(3) \
  $(if $(5),--activity $(5) --activity-scope $(6) --activity-from $(7)) > $(4) 2>&1
