SHELL := /bin/bash

include tools/tools.mk

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_BUILD := $(abspath build/flow)
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
ALU_LANES ?= 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
KIT_MODELS := $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

.PHONY: all ci synth floorplan grid scan place stitch cts groute route report picture rules checks check-floorplan \
  rule-report rule-report-routed rule-report-final check-floorplan-fails rule-report-fails early equivalence signoff-design \
  signoff signoff-routed clean FORCE setup eco final gds handoff vt-mix vt-mix-fails clock-report clock-report-fails
all: place

# INPUT STAMPS
# A stage reruns only when the sha256 of its inputs changes, whatever their
# timestamps, so a fresh clone rebuilds once and an unchanged edit does not.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/synth.inputs: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,ALU_LANES=$(ALU_LANES))

$(SYNTH_DIR)/iau.v: $(SYNTH_DIR)/synth.inputs
	$(call synthesize,$(SYNTH_DIR),$(ALU_LANES),0) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call synthesis_summary,$(SYNTH_DIR)/synth.log)

$(SYNTH_DIR)/modules.txt: $(SYNTH_DIR)/synth.inputs
	$(call synthesize,$(SYNTH_DIR)/hierarchy,$(ALU_LANES),1) > $(SYNTH_DIR)/hierarchy.log 2>&1 || { tail -20 $(SYNTH_DIR)/hierarchy.log; exit 1; }
	python3 tools/module_cells.py $(SYNTH_DIR)/hierarchy/cells_by_module.txt > $@

synth: $(SYNTH_DIR)/iau.v $(SYNTH_DIR)/modules.txt

# MANUFACTURABILITY RULES
$(FLOW_DIR)/rules.inputs: flow/derive_rules.tcl flow/settings.tcl $(PLATFORM_LEFS) FORCE
	$(call stamp)

$(FLOW_DIR)/rules/padding.tcl: $(FLOW_DIR)/rules.inputs
	$(call layout_stage,flow/derive_rules.tcl,$(FLOW_DIR)/rules.log) || { tail -20 $(FLOW_DIR)/rules.log; exit 1; }

rules: $(FLOW_DIR)/rules/padding.tcl

# LAYOUT STAGES
# $(call layout_rule,STAGE,SCRIPT,UPSTREAM,EXTRA_INPUTS)
define layout_rule
$(FLOW_DIR)/$(1).inputs: $(2) $(3) $(4) flow/settings.tcl flow/read.tcl $(CONSTRAINTS) FORCE
	$$(call stamp)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	$$(call layout_stage,$(2),$(FLOW_DIR)/$(1).log) || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_rule,floorplan,flow/floorplan.tcl,$(SYNTH_DIR)/iau.v $(FLOW_DIR)/rules/padding.tcl,flow/macros.tcl flow/pins.tcl flow/reserve_tracks.tcl flow/tracks.tcl))
$(eval $(call layout_rule,grid,flow/grid.tcl,$(FLOW_DIR)/floorplan.odb,flow/tracks.tcl))
$(eval $(call layout_rule,scan,flow/scan_swap.tcl,$(FLOW_DIR)/grid.odb,))
$(eval $(call layout_rule,place,flow/place.tcl,$(FLOW_DIR)/scan.odb,$(FLOW_DIR)/rules/padding.tcl tools/hooks/effort.tcl))
$(eval $(call layout_rule,stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/place.odb,$(FLOW_DIR)/rules/padding.tcl))
$(eval $(call layout_rule,cts,flow/cts.tcl,$(FLOW_DIR)/stitch.odb,flow/clock_nets.tcl flow/corners.tcl flow/thresholds.tcl flow/interfaces.tcl tools/hooks/effort.tcl))
$(eval $(call layout_rule,groute,flow/groute.tcl,$(FLOW_DIR)/cts.odb,flow/clock_nets.tcl flow/corners.tcl flow/thresholds.tcl tools/hooks/trunk_layers.tcl tools/hooks/effort.tcl))
$(eval $(call layout_rule,route,flow/route.tcl,$(FLOW_DIR)/groute.odb,flow/clock_nets.tcl tools/hooks/trunk_layers.tcl tools/hooks/effort.tcl))
$(eval $(call layout_rule,eco,flow/eco_hold.tcl,$(FLOW_DIR)/route.odb,flow/clock_nets.tcl flow/corners.tcl flow/eco_report.tcl tools/hooks/trunk_layers.tcl tools/hooks/effort.tcl))
$(eval $(call layout_rule,setup,flow/eco_setup.tcl,$(FLOW_DIR)/eco.odb,flow/clock_nets.tcl flow/corners.tcl flow/eco_report.tcl flow/thresholds.tcl tools/hooks/trunk_layers.tcl tools/hooks/routed_repair.tcl tools/hooks/effort.tcl))

floorplan: $(FLOW_DIR)/floorplan.odb
grid: $(FLOW_DIR)/grid.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
setup: $(FLOW_DIR)/setup.odb

$(FLOW_DIR)/floorplan.odb: export FLOW_NETLIST = $(abspath $(SYNTH_DIR)/iau.v)


# FINAL LAYOUT
# Fill, the final database, DEF and netlist, and one nominal extraction.
$(FLOW_DIR)/final.inputs: flow/final.tcl flow/settings.tcl flow/read.tcl $(FLOW_DIR)/setup.odb FORCE
	$(call stamp)

$(FLOW_DIR)/final/iau.odb: $(FLOW_DIR)/final.inputs
	FINAL_INPUT=setup.odb $(call layout_stage,flow/final.tcl,$(FLOW_DIR)/final.log) || { tail -20 $(FLOW_DIR)/final.log; exit 1; }
	cat $(FLOW_DIR)/final/final.rpt

# The SRAM views have no layout, so the macros stay empty cells in the GDS.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(FLOW_DIR)/final/iau.gds: $(FLOW_DIR)/final/iau.odb flow/gds_merge.py
	python3 flow/gds_merge.py --def $(FLOW_DIR)/final/iau.def --top iau --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --tech-lef $(word 1,$(PLATFORM_LEFS)) $(foreach lef,$(wordlist 2,9,$(PLATFORM_LEFS)),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --empty 'fakeram.*' --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	tail -3 $(FLOW_DIR)/gds.log

final: $(FLOW_DIR)/final/iau.odb
gds: $(FLOW_DIR)/final/iau.gds

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, from
# constraints without set_driving_cell, since a parent gives its own drivers.
# The rules for ASAP7 hold one extraction model, so one nominal SPEF serves
# every corner.
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,iau.gds iau.lef $(HANDOFF_CORNERS:%=iau_%.lib) iau_func.sdc iau_shift.sdc iau.v iau_nom.spef)
handoff_stage = FLOW_BUILD=$(abspath $(FLOW_DIR)) $(call layout_stage,$(1),$(2)) || { tail -20 $(2); exit 1; }
final_input = $(HANDOFF_DIR)/inputs/$(1).sha256

# LAYOUT STAMPS
# The final layout and its GDS are brought up to date first, and a view is
# redone only when the content of a file that it reads changes.
$(HANDOFF_DIR)/inputs/%.sha256: FORCE | $(FLOW_DIR)/final/iau.odb $(FLOW_DIR)/final/iau.gds
	@mkdir -p $(@D)
	@[ -s $(FLOW_DIR)/final/$* ] || { echo "no $(FLOW_DIR)/final/$*: make final gds first"; exit 1; }
	@sha256sum $(FLOW_DIR)/final/$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/view_constraints/iau_func.sdc: $(CONSTRAINTS)
	rm -rf $(@D) && mkdir -p $(@D) && cp constraints/* $(@D)/
	sed -i '/^set_driving_cell/d' $(@D)/electrical.tcl
	if grep -rq set_driving_cell $(@D); then echo "set_driving_cell left in the view constraints"; exit 1; fi

$(HANDOFF_DIR)/iau.lef: $(call final_input,iau.odb) flow/handoff_lef.tcl
	$(call handoff_stage,flow/handoff_lef.tcl,$(HANDOFF_DIR)/lef.log)

$(HANDOFF_DIR)/iau_%.lib: $(call final_input,iau.odb) $(call final_input,iau_nom.spef) $(HANDOFF_DIR)/view_constraints/iau_func.sdc \
  flow/handoff_liberty.tcl flow/settings.tcl
	HANDOFF_CORNER=$* $(call handoff_stage,flow/handoff_liberty.tcl,$(HANDOFF_DIR)/liberty_$*.log)

$(HANDOFF_DIR)/iau_%.sdc: $(call final_input,iau.odb) $(call final_input,iau_nom.spef) flow/handoff_sdc.tcl $(CONSTRAINTS)
	HANDOFF_MODE=$* $(call handoff_stage,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/sdc_$*.log)

$(HANDOFF_DIR)/iau.gds $(HANDOFF_DIR)/iau.v $(HANDOFF_DIR)/iau_nom.spef: $(HANDOFF_DIR)/%: $(HANDOFF_DIR)/inputs/%.sha256
	cp $(FLOW_DIR)/final/$* $@

handoff: $(HANDOFF_VIEWS) check-lef check-liberty check-gds
	ls -l $(HANDOFF_VIEWS)

# VIEW CHECKS
# Each view is held against the layout that it came from. The -fails targets
# run each check on a copy broken on purpose, and must see it fail there.
.PHONY: check-lef check-lef-fails check-liberty check-liberty-fails check-gds check-gds-fails
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks

# Pins and obstructions of the abstract against the final DEF.
LEF_CHECK = python3 checks/lef_pins.py --def $(FLOW_DIR)/final/iau.def --tech-lef $(word 1,$(PLATFORM_LEFS)) \
  $(foreach lef,$(wordlist 2,9,$(PLATFORM_LEFS)),--cell-lef $(lef))

check-lef: $(HANDOFF_DIR)/iau.lef $(call final_input,iau.def) checks/lef_pins.py
	mkdir -p $(HANDOFF_CHECKS)
	$(LEF_CHECK) --lef $(HANDOFF_DIR)/iau.lef | tee $(HANDOFF_CHECKS)/lef.txt; exit $${PIPESTATUS[0]}

check-lef-fails: $(HANDOFF_DIR)/iau.lef $(call final_input,iau.def)
	mkdir -p $(HANDOFF_CHECKS)
	python3 tests/cases/break_lef.py $(HANDOFF_DIR)/iau.lef $(HANDOFF_CHECKS)/broken.lef
	if $(LEF_CHECK) --lef $(HANDOFF_CHECKS)/broken.lef > $(HANDOFF_CHECKS)/lef_broken.txt; then \
	  echo "the LEF check passed a broken abstract"; exit 1; fi
	for check in "pin names" "pin sides" "pin layers" "pin shapes" "obstructions: M9" "obstructions: M6: 1 of"; do \
	  grep -E "^FAIL $$check" $(HANDOFF_CHECKS)/lef_broken.txt || { echo "no FAIL line for $$check"; exit 1; }; done

# Port slacks of each corner's view, alone in a top of the same ports, against
# the flat layout at that corner, both under the view constraints. The view
# is held to the flat run without CRPR, which it cannot carry. 2 ps covers
# the interpolation in its tables (1.4 ps at most on run 5, at SS).
SLACK_TOLERANCE := 2
# $(call port_slack,SIDE,CORNER,TABLE,INPUTS)
port_slack = CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$(3) CHECK_SDC=$(HANDOFF_DIR)/view_constraints/iau_func.sdc $(4) \
  $(call layout_stage,checks/port_slack.tcl,$(basename $(3)).log) || { tail -20 $(basename $(3)).log; exit 1; }
SLACK_COMPARE = python3 checks/port_slack_compare.py --tolerance $(SLACK_TOLERANCE)
.PRECIOUS: $(HANDOFF_CHECKS)/flat_%.txt $(HANDOFF_CHECKS)/model_%.txt

$(HANDOFF_CHECKS)/flat_%.txt: $(call final_input,iau.odb) $(call final_input,iau_nom.spef) \
  $(HANDOFF_DIR)/view_constraints/iau_func.sdc checks/port_slack.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(call port_slack,flat,$*,$@,CHECK_LAYOUT=$(FLOW_DIR)/final/iau.odb CHECK_SPEF=$(FLOW_DIR)/final/iau_nom.spef)

$(HANDOFF_CHECKS)/model_%.txt: $(HANDOFF_DIR)/iau_%.lib $(HANDOFF_CHECKS)/flat_%.txt $(HANDOFF_DIR)/iau.v checks/port_slack.tcl
	$(call port_slack,model,$*,$@,CHECK_LIB=$< CHECK_FLAT=$(HANDOFF_CHECKS)/flat_$*.txt CHECK_NETLIST=$(HANDOFF_DIR)/iau.v)

check-liberty-%: $(HANDOFF_CHECKS)/model_%.txt checks/port_slack_compare.py
	$(SLACK_COMPARE) --corner $* --flat $(HANDOFF_CHECKS)/flat_$*.txt --model $< | tee $(HANDOFF_CHECKS)/liberty_$*.txt; \
	  exit $${PIPESTATUS[0]}
check-liberty: $(HANDOFF_CORNERS:%=check-liberty-%)

# The broken copy of the SS view has rsp_data[0] 20 ps early and req_addr[0]
# needing 20 ps more setup.
check-liberty-fails: $(HANDOFF_DIR)/iau_ss.lib $(HANDOFF_CHECKS)/flat_ss.txt $(HANDOFF_DIR)/iau.v
	python3 tests/cases/break_liberty.py $(HANDOFF_DIR)/iau_ss.lib $(HANDOFF_CHECKS)/broken_ss.lib
	$(call port_slack,model,ss,$(HANDOFF_CHECKS)/model_broken.txt,CHECK_LIB=$(HANDOFF_CHECKS)/broken_ss.lib \
	  CHECK_FLAT=$(HANDOFF_CHECKS)/flat_ss.txt CHECK_NETLIST=$(HANDOFF_DIR)/iau.v)
	if $(SLACK_COMPARE) --corner ss --flat $(HANDOFF_CHECKS)/flat_ss.txt --model $(HANDOFF_CHECKS)/model_broken.txt \
	  > $(HANDOFF_CHECKS)/liberty_broken.txt; then echo "the Liberty check passed a view with two arcs 20 ps off"; exit 1; fi
	for port in 'rsp_data\[0\] max' 'rsp_data\[0\] min' 'req_addr\[0\] max'; do \
	  grep -E "^FAIL port $$port" $(HANDOFF_CHECKS)/liberty_broken.txt || { echo "no FAIL line for $$port"; exit 1; }; done

# Top cell, and every placed master merged: equal to the kit's layout, or
# empty where the kit draws none (the SRAMs).
GDS_CHECK = python3 checks/gds_cells.py --def $(FLOW_DIR)/final/iau.def --top iau \
  $(foreach gds,$(wildcard $(PLATFORM_DIR)/gds/*.gds),--kit-gds $(gds))

check-gds: $(HANDOFF_DIR)/iau.gds $(call final_input,iau.def) checks/gds_cells.py
	mkdir -p $(HANDOFF_CHECKS)
	$(GDS_CHECK) --gds $(HANDOFF_DIR)/iau.gds | tee $(HANDOFF_CHECKS)/gds.txt; exit $${PIPESTATUS[0]}

check-gds-fails: $(HANDOFF_DIR)/iau.gds $(call final_input,iau.def)
	mkdir -p $(HANDOFF_CHECKS)
	python3 tests/cases/break_gds.py $(HANDOFF_DIR)/iau.gds $(HANDOFF_CHECKS)/broken.gds iau
	if $(GDS_CHECK) --gds $(HANDOFF_CHECKS)/broken.gds > $(HANDOFF_CHECKS)/gds_broken.txt; then \
	  echo "the GDS check passed a broken layout"; exit 1; fi
	for check in "top cell" "cell names" "empty cells" "cell layouts" "instances"; do \
	  grep -E "^FAIL $$check" $(HANDOFF_CHECKS)/gds_broken.txt || { echo "no FAIL line for $$check"; exit 1; }; done
	rm $(HANDOFF_CHECKS)/broken.gds

# REPORTS
$(FLOW_DIR)/reports/%/summary.txt: $(FLOW_DIR)/%.odb flow/report_timing.tcl
	FLOW_STAGE=$* $(call layout_stage,flow/report_timing.tcl,$(FLOW_DIR)/report_$*.log) || { tail -20 $(FLOW_DIR)/report_$*.log; exit 1; }
	cat $@

# The picture is drawn large enough for single rows to show, then scaled down.
$(FLOW_DIR)/reports/%_small.png: $(FLOW_DIR)/%.odb flow/picture.tcl flow/shrink_picture.py
	mkdir -p $(FLOW_DIR)/reports
	FLOW_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture_$*.log 2>&1 < /dev/null
	python3 -c 'import PIL' 2> /dev/null || python3 -m pip install --quiet pillow
	python3 flow/shrink_picture.py $(FLOW_DIR)/reports/$*.png $@ 700
.PRECIOUS: $(FLOW_DIR)/reports/%_small.png

report: $(FLOW_DIR)/reports/place/summary.txt
report-%: $(FLOW_DIR)/reports/%/summary.txt ;

# Setup and hold at both corners with extracted wires, hold at the SRAM pins
# and ports, and the failing hold ends by register.
$(FLOW_DIR)/reports/%/corners.txt: $(FLOW_DIR)/%.odb flow/eco_timing.tcl flow/eco_report.tcl flow/corners.tcl
	FLOW_STAGE=$* $(call layout_stage,flow/eco_timing.tcl,$(FLOW_DIR)/corners_$*.log) || { tail -20 $(FLOW_DIR)/corners_$*.log; exit 1; }
	cat $@
corners-%: $(FLOW_DIR)/reports/%/corners.txt ;

# The known risks' figures on the final layout, and once more on the routed
# database with the final SPEF, where they must fail for wires that the
# parasitics do not match.
.PHONY: risk-report risk-report-fails pin-map
risk-report: $(FLOW_DIR)/final/iau.odb flow/risk_report.tcl
	FLOW_LAYOUT=$(abspath $(FLOW_DIR)/final/iau.odb) FLOW_SPEF=$(abspath $(FLOW_DIR)/final/iau_nom.spef) \
	  $(call layout_stage,flow/risk_report.tcl,$(FLOW_DIR)/risk_report.log) || { tail -20 $(FLOW_DIR)/risk_report.log; exit 1; }
	cat $(FLOW_DIR)/reports/risks/risks.txt

risk-report-fails: $(FLOW_DIR)/final/iau.odb $(FLOW_DIR)/route.odb
	rm -rf $(FLOW_DIR)/broken_risks && mkdir -p $(FLOW_DIR)/broken_risks && cp -r $(FLOW_DIR)/rules $(FLOW_DIR)/broken_risks/
	if FLOW_BUILD=$(abspath $(FLOW_DIR))/broken_risks FLOW_LAYOUT=$(abspath $(FLOW_DIR)/route.odb) \
	  FLOW_SPEF=$(abspath $(FLOW_DIR)/final/iau_nom.spef) $(call layout_stage,flow/risk_report.tcl,$(FLOW_DIR)/risk_report_broken.log); then \
	  echo "the risk report ran on a layout that its parasitics do not match"; exit 1; fi
	tail -3 $(FLOW_DIR)/risk_report_broken.log

# The timer's own constraint checks on the final layout in each mode, in a
# session of its own: unconstrained endpoints, ports without delays,
# registers without a clock and loops. They stand in for the sign-off's
# constraint audit, which did not finish in the release run. The broken copy
# takes the input delay off req_valid.
.PHONY: constraint-check constraint-check-fails
constraint-check-%: $(FLOW_DIR)/final/iau.odb flow/constraint_check.tcl
	FLOW_MODE=$* FLOW_LAYOUT=$(abspath $(FLOW_DIR)/final/iau.odb) FLOW_SPEF=$(abspath $(FLOW_DIR)/final/iau_nom.spef) \
	  $(call layout_stage,flow/constraint_check.tcl,$(FLOW_DIR)/constraint_check_$*.log); status=$$?; \
	  grep -E "^(PASS|FAIL)|Error" $(FLOW_DIR)/constraint_check_$*.log; exit $$status
constraint-check: constraint-check-func constraint-check-shift

constraint-check-fails: $(FLOW_DIR)/final/iau.odb
	printf '%s\n' "source $(abspath constraints/iau_func.sdc)" "unset_input_delay -clock clk [get_ports req_valid]" > $(FLOW_DIR)/broken_func.sdc
	if FLOW_SDC=$(abspath $(FLOW_DIR)/broken_func.sdc) FLOW_MODE=func FLOW_LAYOUT=$(abspath $(FLOW_DIR)/final/iau.odb) \
	  FLOW_SPEF=$(abspath $(FLOW_DIR)/final/iau_nom.spef) $(call layout_stage,flow/constraint_check.tcl,$(FLOW_DIR)/constraint_check_broken.log); then \
	  echo "the constraint check passed an input without its delay"; exit 1; fi
	grep -E "^FAIL func: req_valid" $(FLOW_DIR)/constraint_check_broken.log

# Pin, supply and free track tables of the final layout for the integration
# notes.
pin-map: $(FLOW_DIR)/final/iau.odb flow/pin_map.py
	for table in pins supply tracks; do python3 flow/pin_map.py $(FLOW_DIR)/final/iau.def --table $$table || exit 1; done

# Routed netlist, taps left out.
$(FLOW_DIR)/route.v: $(FLOW_DIR)/route.odb flow/write_netlist.tcl
	FLOW_STAGE=route $(call layout_stage,flow/write_netlist.tcl,$(FLOW_DIR)/netlist_route.log) || { tail -20 $(FLOW_DIR)/netlist_route.log; exit 1; }
.PRECIOUS: $(FLOW_DIR)/reports/%/summary.txt
picture: $(FLOW_DIR)/reports/place_small.png
picture-%: $(FLOW_DIR)/reports/%_small.png ;

# CHECKS
# Each check also runs once on a copy broken on purpose, and must fail there.
# Root-level gates are the RTL's own clock gate instances. Gates that
# synthesis infers for register enables are leaves of the tree.
RULE_REPORT = python3 flow/rule_report.py --rules $(FLOW_DIR)/rules $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) --gates '*.u_icg'


check-floorplan: $(FLOW_DIR)/place.odb flow/check_floorplan.tcl
	CHECK_DB=$(abspath $(FLOW_DIR)/place.odb) $(PNR_TOOL) -exit flow/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log | grep -E "^(PASS|FAIL)"; exit $${PIPESTATUS[0]}

check-floorplan-fails: $(FLOW_DIR)/place.odb
	$(PNR_TOOL) -exit tests/cases/break_floorplan.tcl > $(FLOW_DIR)/break_floorplan.log 2>&1
	if CHECK_DB=$(abspath $(FLOW_DIR)/broken_floorplan.odb) $(PNR_TOOL) -exit flow/check_floorplan.tcl > $(FLOW_DIR)/check_broken.log 2>&1; then \
	  echo "the floorplan check passed a broken floorplan"; exit 1; fi
	grep -E "^FAIL" $(FLOW_DIR)/check_broken.log

rule-report: $(FLOW_DIR)/place.odb
	$(RULE_REPORT) $(FLOW_DIR)/place.def | tee $(FLOW_DIR)/rule_report.txt; exit $${PIPESTATUS[0]}

# A miss of the routed rule report may land only while signoff/pending lists
# it under the key rule_report, with its figure.
rule-report-routed: $(FLOW_DIR)/route.odb
	$(RULE_REPORT) --routed $(FLOW_DIR)/route.def | tee $(FLOW_DIR)/rule_report_routed.txt; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q '^rule_report ' signoff/pending; then echo "listed in signoff/pending"; exit 0; fi; \
	exit $$status

# The final layout, with fill, as it is handed off. make signoff runs it.
rule-report-final: $(FLOW_DIR)/final/iau.odb
	$(RULE_REPORT) --routed $(FLOW_DIR)/final/iau.def | tee $(FLOW_DIR)/rule_report_final.txt; exit $${PIPESTATUS[0]}

rule-report-fails: $(FLOW_DIR)/place.odb
	python3 tests/cases/break_rules.py $(FLOW_DIR)/place.def $(FLOW_DIR)/broken_rules.def $(FLOW_DIR)/rules/padding.tcl
	if $(RULE_REPORT) $(FLOW_DIR)/broken_rules.def > $(FLOW_DIR)/rule_report_broken.txt; then \
	  echo "the rule report passed a broken layout"; exit 1; fi
	grep -E "^[123]\." $(FLOW_DIR)/rule_report_broken.txt

checks: check-floorplan check-floorplan-fails rule-report rule-report-fails

# SCAN CHAINS
# The second target breaks a copy (a chain cut, the lockup latch taken out, a
# chain ending on a synchronizer) and each of those checks must fail there.
check-chains: $(FLOW_DIR)/stitch.odb flow/check_chains.tcl
	CHECK_DB=$(abspath $(FLOW_DIR)/stitch.odb) $(PNR_TOOL) -exit flow/check_chains.tcl 2>&1 | tee $(FLOW_DIR)/check_chains.log | grep -E "^(PASS|FAIL)"; exit $${PIPESTATUS[0]}

check-chains-fails: $(FLOW_DIR)/stitch.odb
	$(PNR_TOOL) -exit tests/cases/break_chains.tcl > $(FLOW_DIR)/break_chains.log 2>&1
	if CHECK_DB=$(abspath $(FLOW_DIR)/broken_chains.odb) $(PNR_TOOL) -exit flow/check_chains.tcl > $(FLOW_DIR)/check_chains_broken.log 2>&1; then \
	  echo "the chain check passed broken chains"; exit 1; fi
	for check in "chain count" "scan inputs" "ring head" "chain ends"; do \
	  grep -E "^FAIL $$check" $(FLOW_DIR)/check_chains_broken.log || { echo "no FAIL line for $$check"; exit 1; }; done

# SCAN SHIFT SIMULATION
# Every chain shifts a known pattern in the simulator, on the stitched
# netlist. The second target swaps two scan inputs in a copy and must fail.
SCAN_SHIFT_DIR := build/scan_shift
SCAN_SHIFT_PREPARE = python3 checks/scan_shift.py --report $(FLOW_DIR)/stitch.rpt --testbench checks/scan_shift_tb.sv \
  --macro-model $(PLATFORM_DIR)/verilog/fakeram_256x128.v --macro-model rtl/macros/fakeram7_64x256.sv

scan-shift: $(FLOW_DIR)/stitch.odb checks/scan_shift_tb.sv checks/scan_shift.py
	$(SCAN_SHIFT_PREPARE) --netlist $(FLOW_DIR)/stitch.v --out $(SCAN_SHIFT_DIR)/stitch
	$(call scan_shift_sim,$(SCAN_SHIFT_DIR)/stitch/files.f,$(abspath $(SCAN_SHIFT_DIR)/stitch/chains.txt),$(SCAN_SHIFT_DIR)/stitch.log) || \
	  { grep -v "^warning" $(SCAN_SHIFT_DIR)/stitch.log | tail -5; exit 1; }
	grep "^SCAN SHIFT PASS" $(SCAN_SHIFT_DIR)/stitch.log

scan-shift-fails: $(FLOW_DIR)/stitch.odb
	mkdir -p $(SCAN_SHIFT_DIR)
	python3 tests/cases/break_scan_netlist.py $(FLOW_DIR)/stitch.v $(SCAN_SHIFT_DIR)/broken_stitch.v
	$(SCAN_SHIFT_PREPARE) --netlist $(SCAN_SHIFT_DIR)/broken_stitch.v --out $(SCAN_SHIFT_DIR)/broken
	if $(call scan_shift_sim,$(SCAN_SHIFT_DIR)/broken/files.f,$(abspath $(SCAN_SHIFT_DIR)/broken/chains.txt),$(SCAN_SHIFT_DIR)/broken.log); then \
	  echo "the scan shift simulation passed a netlist with two SI nets swapped"; exit 1; fi
	grep -m1 -E "scan_out\[[0-9]+\] is" $(SCAN_SHIFT_DIR)/broken.log

# SIGN-OFF AND EQUIVALENCE
# The early run takes the stitched design, so that the scan chains' paths
# between the clocks are judged as well.
early: $(FLOW_DIR)/stitch.odb
	signoff run signoff/iau.toml --early $(FLOW_DIR)/stitch.def

equivalence: $(SYNTH_DIR)/iau.v
	$(call equivalence,$(SYNTH_DIR)/equivalence,$(SYNTH_DIR),$(SYNTH_DIR)/iau.v,reference)

# The routed and final netlists are proved with scan_en held low and the
# scan outputs taken off both sides.
$(SYNTH_DIR)/reference_scan_off.v: $(SYNTH_DIR)/iau.v
	$(call reference_scan_off,$@,$(ALU_LANES)) > $(SYNTH_DIR)/reference_scan_off.log 2>&1 || { tail -5 $(SYNTH_DIR)/reference_scan_off.log; exit 1; }

equivalence-%: $(FLOW_DIR)/%.v $(SYNTH_DIR)/reference_scan_off.v checks/drop_outputs.py
	mkdir -p build/equivalence
	python3 checks/drop_outputs.py --port scan_out $< build/equivalence/$*_scan_off.v
	$(call equivalence,build/equivalence/$*,$(SYNTH_DIR),build/equivalence/$*_scan_off.v,reference_scan_off,{scan_en: 0})

$(FLOW_DIR)/final.v: $(FLOW_DIR)/final/iau.odb
	cp $(FLOW_DIR)/final/iau.v $@

signoff-design:
	signoff run signoff/iau.toml --only lock,design,bench,mutants,coverage --out build/signoff/design

# Macros, supply connections and routing of the routed DEF, before fill. A
# miss fails here unless signoff/pending lists it.
signoff-routed: $(FLOW_DIR)/route.odb
	signoff run signoff/iau.toml --only macros,grid,routing -D layout=$(FLOW_DIR)/route.def --out build/signoff/routed -j 4

# SLACK AND ROUTER VIOLATIONS
# Negative routed slack or a router violation may land only while
# signoff/pending lists it (flow_setup_slack, flow_hold_slack,
# flow_router_drc), and only up to the figure at the start of its row. The
# second target must fail on negative setup slack with an empty list, on
# figures worse than their rows with the rows present, and on a row that
# gives no figure.
check-routed: $(FLOW_DIR)/reports/route/summary.txt
	python3 flow/check_routed.py $(FLOW_DIR)/reports/route/summary.txt $(FLOW_DIR)/route_drc.rpt signoff/pending

check-routed-fails:
	mkdir -p $(FLOW_DIR)
	: > $(FLOW_DIR)/empty_pending
	if python3 flow/check_routed.py tests/cases/routed_summary_negative.txt /dev/null $(FLOW_DIR)/empty_pending; then \
	  echo "the routed check passed negative slack that nothing lists"; exit 1; fi
	if python3 flow/check_routed.py tests/cases/routed_summary_regressed.txt tests/cases/routed_drc_markers.rpt \
	  tests/cases/routed_pending_rows.txt > $(FLOW_DIR)/check_routed_regressed.txt; then \
	  echo "the routed check passed figures worse than their rows"; exit 1; fi
	for key in setup_wns_ps hold_wns_ps router_violations; do \
	  grep -E "^FAIL $$key " $(FLOW_DIR)/check_routed_regressed.txt || { echo "no FAIL line for $$key"; exit 1; }; done
	if python3 flow/check_routed.py tests/cases/routed_summary_negative.txt /dev/null tests/cases/routed_pending_no_figure.txt; then \
	  echo "the routed check passed a row without its figure"; exit 1; fi

# IDLE POWER RATIO
# The idle and workload tests of the testbench run on the final netlist with
# scan held off. A second run of each counts the switching of every net over
# the test's steady window, each pin of the netlist takes its net's activity,
# and the router reports both tests at the typical corner. The ratio of
# standard-cell power may be 15% at most. A placed layout can be given with
# POWER_SPEF empty and its own POWER_NETLIST. The second target holds the
# RTL's clock gates open in the idle activity and must see the check fail.
POWER_DIR ?= build/power
POWER_LAYOUT ?= $(FLOW_DIR)/final/iau.def
POWER_SPEF ?= $(FLOW_DIR)/final/iau_nom.spef
POWER_NETLIST ?= $(FLOW_DIR)/final/iau.v
BENCH_FILES := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(["+incdir+" + d for d in b["inc"]] + b["files"]))')
POWER_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POWER_SIM_FILES = $(PLATFORM_DIR)/verilog/fakeram_256x128.v rtl/macros/fakeram7_64x256.sv $(POWER_NETLIST) rtl/iau_pkg.sv \
  $(BENCH_FILES) flow/power_activity.sv
POWER_WINDOW_idle := --from-ns idle_start_ns --to-ns idle_end_ns
POWER_WINDOW_workload := --from-ns steady_start_ns --to-ns steady_end_ns
POWER_PINS = python3 flow/power_activity.py pins --design design.json --netlist $(POWER_NETLIST)
POWER_RATIO = FLOW_LAYOUT=$(abspath $(POWER_LAYOUT)) FLOW_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
  POWER_WORKLOAD_SAIF=$(abspath $(POWER_DIR)/workload_pins.saif)
.PHONY: power-ratio power-ratio-fails
$(FLOW_DIR)/final/iau.def $(FLOW_DIR)/final/iau_nom.spef $(FLOW_DIR)/final/iau.v: $(FLOW_DIR)/final/iau.odb ;

$(POWER_DIR)/files.f: $(POWER_CELL_MODELS) $(filter-out +incdir+%,$(POWER_SIM_FILES)) flow/power_activity.py design.json
	mkdir -p $(POWER_DIR)
	python3 flow/power_activity.py models --out $(POWER_DIR)/cells $(POWER_CELL_MODELS) > $@.new
	printf '%s\n' $(POWER_SIM_FILES) >> $@.new && mv $@.new $@

# The first run gives the verdict and the window, the second the activity.
$(POWER_DIR)/%.saif: $(POWER_DIR)/files.f
	rm -f $@
	$(call netlist_sim,$<,iau_tb,+test=$*,$(POWER_DIR)/$*.log) || { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	grep -x "BENCH PASS" $(POWER_DIR)/$*.log
	window=($$(python3 flow/power_activity.py window --log $(POWER_DIR)/$*.log $(POWER_WINDOW_$*))) || { echo "$${window[*]}"; exit 1; }; \
	  $(call netlist_sim,$<,iau_tb,+test=$* +activity_end_ns=$${window[1]},$(POWER_DIR)/$*_window.log,$(abspath $@).new,iau_tb.dut,$${window[0]}) || \
	  { tail -5 $(POWER_DIR)/$*_window.log; exit 1; }
	grep "^ACTIVITY END" $(POWER_DIR)/$*_window.log && mv $@.new $@

power-ratio: $(POWER_DIR)/idle.saif $(POWER_DIR)/workload.saif $(POWER_LAYOUT) $(POWER_SPEF) flow/power_activity.py flow/power_ratio.tcl
	$(POWER_PINS) --saif $(POWER_DIR)/idle.saif --log $(POWER_DIR)/idle.log $(POWER_WINDOW_idle) --out $(POWER_DIR)/idle_pins.saif
	$(POWER_PINS) --saif $(POWER_DIR)/workload.saif --log $(POWER_DIR)/workload.log $(POWER_WINDOW_workload) --out $(POWER_DIR)/workload_pins.saif
	$(POWER_RATIO) POWER_IDLE_SAIF=$(abspath $(POWER_DIR)/idle_pins.saif) POWER_OUT=$(abspath $(POWER_DIR)/report) \
	  $(call layout_stage,flow/power_ratio.tcl,$(POWER_DIR)/power_ratio.log); status=$$?; \
	  grep -E "^(layout|test|idle|workload|  |PASS|FAIL|Error)" $(POWER_DIR)/power_ratio.log; exit $$status

power-ratio-fails: power-ratio
	python3 tests/cases/power_gates_open.py --netlist $(POWER_NETLIST) $(POWER_DIR)/idle.saif $(POWER_DIR)/idle_gates_open.saif
	$(POWER_PINS) --saif $(POWER_DIR)/idle_gates_open.saif --log $(POWER_DIR)/idle.log $(POWER_WINDOW_idle) --out $(POWER_DIR)/idle_gates_open_pins.saif
	if $(POWER_RATIO) POWER_IDLE_SAIF=$(abspath $(POWER_DIR)/idle_gates_open_pins.saif) POWER_OUT=$(abspath $(POWER_DIR)/broken) \
	  $(call layout_stage,flow/power_ratio.tcl,$(POWER_DIR)/power_ratio_broken.log); then \
	  echo "the power ratio passed an idle activity with the RTL's clock gates held open"; exit 1; fi
	grep -E "^FAIL" $(POWER_DIR)/power_ratio_broken.log

# OWN REPORTS ON THE FINAL LAYOUT
# Each runs once more on a copy broken on purpose, and must fail there.
VT_MIX = python3 flow/vt_mix.py $(foreach lef,$(wordlist 2,9,$(PLATFORM_LEFS)),--lef $(lef))
vt-mix: $(FLOW_DIR)/final/iau.odb flow/vt_mix.py
	mkdir -p $(FLOW_DIR)/reports/final
	$(VT_MIX) $(FLOW_DIR)/final/iau.def | tee $(FLOW_DIR)/reports/final/vt_mix.txt; exit $${PIPESTATUS[0]}

vt-mix-fails: $(FLOW_DIR)/final/iau.odb
	python3 tests/cases/vt_all_slvt.py $(FLOW_DIR)/final/iau.def $(FLOW_DIR)/broken_vt.def
	$(VT_MIX) $(FLOW_DIR)/broken_vt.def > $(FLOW_DIR)/vt_mix_broken.txt; status=$$?; cat $(FLOW_DIR)/vt_mix_broken.txt; \
	  if [ $$status -ne 1 ]; then echo "the Vt mix check did not fail on an all-SLVT layout"; exit 1; fi

# Insertion delay, skew, port register latency against the port skew limit
# and the hold buffer count, at each corner in a session of its own.
clock-report-%: $(FLOW_DIR)/final/iau.odb flow/clock_report.tcl clock-report-estimate-%
	FLOW_ESTIMATE=$(abspath $(FLOW_DIR)/reports/clocks/clocks_$*_estimate.txt) FLOW_CORNER=$* FLOW_LAYOUT=$(abspath $(FLOW_DIR)/final/iau.odb) FLOW_SPEF=$(abspath $(FLOW_DIR)/final/iau_nom.spef) \
	  $(call layout_stage,flow/clock_report.tcl,$(FLOW_DIR)/clock_report_$*.log) || { tail -20 $(FLOW_DIR)/clock_report_$*.log; exit 1; }
	cat $(FLOW_DIR)/reports/clocks/clocks_$*.txt
clock-report: clock-report-slow clock-report-fast

# The tree as its builder saw it: the clock tree stage's database with wires
# estimated from placement. The routed reports set each subtree beside it.
clock-report-estimate-%: $(FLOW_DIR)/cts.odb flow/clock_report.tcl
	FLOW_CORNER=$* FLOW_LAYOUT=$(abspath $(FLOW_DIR)/cts.odb) FLOW_SPEF=estimate \
	  $(call layout_stage,flow/clock_report.tcl,$(FLOW_DIR)/clock_report_estimate_$*.log) || { tail -20 $(FLOW_DIR)/clock_report_estimate_$*.log; exit 1; }
	cat $(FLOW_DIR)/reports/clocks/clocks_$*_estimate.txt

# The broken copy gives one request register's leaf clock net a thousand
# times its resistance in the SPEF, and is judged in a folder of its own.
CLOCK_BROKEN_REGISTER := u_intake.g_entry[0].operand_q[340]$$_DFF_P_
clock-report-fails: $(FLOW_DIR)/final/iau.odb
	mkdir -p $(FLOW_DIR)/broken_clock
	python3 tests/cases/clock_slow_leaf.py $(FLOW_DIR)/final/iau_nom.spef $(FLOW_DIR)/broken_clock/iau.spef '$(CLOCK_BROKEN_REGISTER)'
	if FLOW_BUILD=$(abspath $(FLOW_DIR)/broken_clock) FLOW_CORNER=slow FLOW_LAYOUT=$(abspath $(FLOW_DIR)/final/iau.odb) \
	  FLOW_SPEF=$(abspath $(FLOW_DIR)/broken_clock/iau.spef) $(call layout_stage,flow/clock_report.tcl,$(FLOW_DIR)/clock_report_broken.log); then \
	  echo "the clock report passed a request register clocked late"; exit 1; fi
	grep -E "^FAIL" $(FLOW_DIR)/clock_report_broken.log

# SIGN-OFF
# Outside CI: the whole flow to GDS, the hand-off views, the project's own
# reports and the sign-off command in both modes at every corner, which
# writes its figures to runs/signoff.csv. A report that fails does not keep
# the sign-off command from running: the reports run first with -k, the
# command runs on the layout either way, and the target fails if either did.
SIGNOFF_REPORTS := handoff equivalence-final vt-mix vt-mix-fails clock-report clock-report-fails power-ratio \
  power-ratio-fails xcheck scan-shift check-lef-fails check-liberty-fails check-gds-fails risk-report risk-report-fails \
  constraint-check constraint-check-fails rule-report-final rule-report-fails
signoff:
	$(MAKE) gds
	mkdir -p build/signoff
	$(MAKE) -k $(SIGNOFF_REPORTS) > build/signoff/reports.log 2>&1; reports=$$?; \
	  grep -E "^(PASS|FAIL)|^make.*Error" build/signoff/reports.log; \
	  signoff run signoff/iau.toml -j 4 --record; status=$$?; \
	  echo "project reports exit $$reports, sign-off exit $$status"; [ $$reports -eq 0 ] && [ $$status -eq 0 ]

# CI runs the flow through detailed routing, with the checks on each stage.
ci: signoff-design synth route report report-route checks rule-report-routed check-routed check-routed-fails \
  check-chains check-chains-fails scan-shift scan-shift-fails signoff-routed early equivalence equivalence-route \
  xcheck xcheck-fails

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# PROTOCOL MODELS
# Outside CI: about 12 minutes, and it needs Debian's rumur.
.PHONY: model model-broken
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/run_models.sh

model-broken:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/run_models.sh --broken

# FOUR-STATE RESET CHECK
# No control output may be unknown once the resets have acted. The second
# target runs the same bench on a top whose rsp_valid has no reset, and must
# see it fail.
.PHONY: xcheck xcheck-fails check-chains check-chains-fails scan-shift scan-shift-fails
xcheck:
	mkdir -p build/xcheck
	$(call four_state_sim,$(RTL_FILES) rtl/macros/fakeram7_64x256.sv $(KIT_MODELS) checks/iau_xcheck_tb.sv,iau_xcheck_tb,build/xcheck/rtl.log) || { tail -5 build/xcheck/rtl.log; exit 1; }
	grep -x "XCHECK PASS" build/xcheck/rtl.log

xcheck-fails:
	mkdir -p build/xcheck
	if $(call four_state_sim,rtl/iau_pkg.sv tests/cases/iau_unreset_valid.sv checks/iau_xcheck_tb.sv,iau_xcheck_tb,build/xcheck/broken.log); then \
	  echo "the four-state check passed a top with an unreset rsp_valid"; exit 1; fi
	grep -m1 "XCHECK unknown core control output" build/xcheck/broken.log
