SHELL := /bin/bash
export TMPDIR ?= /tmp
# every stage runs at this thread count; the router repeats its result exactly only at the same count
export FLOW_THREADS ?= 12
export FLOW_BLOCK := cirt
export FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD ?= build/flow
export FLOW_SDC ?= sdc/func.sdc
export RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

BUILD := $(FLOW_BUILD)
BLOCK := flow/$(FLOW_BLOCK)
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
COMMON := flow/lib.tcl $(BLOCK)/setup.tcl $(BLOCK)/query.tcl

.PHONY: all synth floorplan place cts hold route gates eco tidy finish gds views checks check-floorplan early power-sources picture signoff clean FORCE
.PHONY: current-density current-density-cases pad-current-cases power-bench-case
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
hold: $(BUILD)/4_hold.odb
route: $(BUILD)/5_route.odb
gates: $(BUILD)/5_gates.odb
eco: $(BUILD)/5_eco.odb
tidy: $(BUILD)/5_tidy.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Stage input digests are rewritten only when their content changes, so a stage restarts on changed
# inputs and never on dates alone.
define inputs
$(BUILD)/inputs/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(BUILD)/reports $(BUILD)/logs
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call inputs,synth,design.json $(RTL_FILES) $(BLOCK)/setup.tcl $(BLOCK)/synth.tcl $(BLOCK)/abc.script))
$(eval $(call inputs,floorplan,$(BUILD)/1_synth.v $(COMMON) $(FLOW_SDC) $(BLOCK)/floorplan.tcl $(BLOCK)/pads.tcl $(BLOCK)/macros.tcl $(BLOCK)/keepouts.tcl $(BLOCK)/scan.tcl $(BLOCK)/pdn.tcl))
$(eval $(call inputs,place,$(BUILD)/2_floorplan.odb $(COMMON) $(FLOW_SDC) $(BLOCK)/scan.tcl $(BLOCK)/place.tcl))
$(eval $(call inputs,cts,$(BUILD)/3_place.odb $(COMMON) $(FLOW_SDC) $(BLOCK)/scan.tcl $(BLOCK)/clock.tcl))
$(eval $(call inputs,hold,$(BUILD)/4_cts.odb $(COMMON) $(FLOW_SDC) sdc/shift.sdc $(BLOCK)/hold.tcl))
$(eval $(call inputs,global_route,$(BUILD)/4_hold.odb $(COMMON) $(FLOW_SDC) sdc/shift.sdc $(BLOCK)/global_route.tcl $(BLOCK)/grt_hold.tcl))
$(eval $(call inputs,route,$(BUILD)/5_grt.odb $(COMMON) $(FLOW_SDC) $(BLOCK)/route.tcl $(BLOCK)/extract.tcl))
$(eval $(call inputs,gates,$(BUILD)/5_route.odb $(COMMON) sdc/func.sdc sdc/shift.sdc sdc/mbist.sdc $(BLOCK)/gates.tcl $(BLOCK)/gate_timing.tcl $(BLOCK)/extract.tcl))
$(eval $(call inputs,eco,$(BUILD)/5_gates.odb $(COMMON) $(FLOW_SDC) sdc/shift.sdc sdc/mbist.sdc $(BLOCK)/eco.tcl $(BLOCK)/eco_timing.tcl $(BLOCK)/extract.tcl))
$(eval $(call inputs,tidy,$(BUILD)/5_eco.odb $(COMMON) sdc/func.sdc sdc/shift.sdc sdc/mbist.sdc $(BLOCK)/tidy.tcl $(BLOCK)/eco_timing.tcl $(BLOCK)/extract.tcl))
$(eval $(call inputs,finish,$(BUILD)/5_tidy.odb $(COMMON) $(FLOW_SDC) $(BLOCK)/finish.tcl $(BLOCK)/extract.tcl))

$(BUILD)/1_synth.v: $(BUILD)/inputs/synth.sha
	yosys -q -c $(BLOCK)/synth.tcl -l $(BUILD)/logs/1_synth.log > /dev/null

$(BUILD)/2_floorplan.odb: $(BUILD)/inputs/floorplan.sha
	$(OPENROAD) $(BLOCK)/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/2_floorplan.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/inputs/place.sha
	$(OPENROAD) $(BLOCK)/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || (tail -20 $(BUILD)/logs/3_place.log; exit 1)

$(BUILD)/4_cts.odb: $(BUILD)/inputs/cts.sha
	$(OPENROAD) $(BLOCK)/clock.tcl > $(BUILD)/logs/4_cts.log 2>&1 || (tail -20 $(BUILD)/logs/4_cts.log; exit 1)

# hold repair: the functional mode at both corners (the mbist mode reads the same constraints), the
# crossings between clk_core and clk_rpt at the fast corner alone, then shift at both corners with the same
# margin (0.2 ns there bought about 6,000 delay cells more, runs/clock_and_hold_cells.rst)
$(BUILD)/4_hold.odb: $(BUILD)/inputs/hold.sha
	HOLD_FROM=4_cts HOLD_TO=4_hold_func HOLD_CORNER=both HOLD_SCOPE=core HOLD_MARGIN=0.1 \
	  $(OPENROAD) $(BLOCK)/hold.tcl > $(BUILD)/logs/4_hold_func.log 2>&1 || (tail -20 $(BUILD)/logs/4_hold_func.log; exit 1)
	HOLD_FROM=4_hold_func HOLD_TO=4_hold_report HOLD_CORNER=fast HOLD_SCOPE=report HOLD_MARGIN=0.1 \
	  $(OPENROAD) $(BLOCK)/hold.tcl > $(BUILD)/logs/4_hold_report.log 2>&1 || (tail -20 $(BUILD)/logs/4_hold_report.log; exit 1)
	HOLD_FROM=4_hold_report HOLD_TO=4_hold HOLD_CORNER=both HOLD_SCOPE=core HOLD_MARGIN=0.1 FLOW_SDC=sdc/shift.sdc \
	  $(OPENROAD) $(BLOCK)/hold.tcl > $(BUILD)/logs/4_hold.log 2>&1 || (tail -20 $(BUILD)/logs/4_hold.log; exit 1)

# global route is its own stage, so that overflow and setup are judged before the long detailed route
.PHONY: global-route
global-route: $(BUILD)/5_grt.odb
$(BUILD)/5_grt.odb: $(BUILD)/inputs/global_route.sha
	$(OPENROAD) $(BLOCK)/global_route.tcl > $(BUILD)/logs/5_grt_setup.log 2>&1 || (tail -20 $(BUILD)/logs/5_grt_setup.log; exit 1)
	HOLD_FROM=5_grt_setup HOLD_TO=5_grt_func HOLD_CORNER=both HOLD_SCOPE=core \
	  $(OPENROAD) $(BLOCK)/grt_hold.tcl > $(BUILD)/logs/5_grt_func.log 2>&1 || (tail -20 $(BUILD)/logs/5_grt_func.log; exit 1)
	HOLD_FROM=5_grt_func HOLD_TO=5_grt_shift HOLD_CORNER=both HOLD_SCOPE=core HOLD_MARGIN=0.1 FLOW_SDC=sdc/shift.sdc \
	  $(OPENROAD) $(BLOCK)/grt_hold.tcl > $(BUILD)/logs/5_grt_shift.log 2>&1 || (tail -20 $(BUILD)/logs/5_grt_shift.log; exit 1)
	HOLD_FROM=5_grt_shift HOLD_TO=5_grt HOLD_CORNER=fast HOLD_SCOPE=report \
	  $(OPENROAD) $(BLOCK)/grt_hold.tcl > $(BUILD)/logs/5_grt.log 2>&1 || (tail -20 $(BUILD)/logs/5_grt.log; exit 1)

$(BUILD)/5_route.odb: $(BUILD)/inputs/route.sha
	$(OPENROAD) $(BLOCK)/route.tcl > $(BUILD)/logs/5_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_route.log; exit 1)

# the clock gates' delay cells moved behind the gates, ahead of the ECO stage's timing (flow/cirt/gates.tcl)
$(BUILD)/5_gates.odb: $(BUILD)/inputs/gates.sha
	$(OPENROAD) $(BLOCK)/gates.tcl > $(BUILD)/logs/5_gates.log 2>&1 || (tail -20 $(BUILD)/logs/5_gates.log; exit 1)

# the last slew, capacitance, clock-slew, setup and hold misses on the extracted parasitics, judged in every
# mode at both corners (flow/cirt/eco.tcl)
$(BUILD)/5_eco.odb: $(BUILD)/inputs/eco.sha
	$(OPENROAD) $(BLOCK)/eco.tcl > $(BUILD)/logs/5_eco.log 2>&1 || (tail -20 $(BUILD)/logs/5_eco.log; exit 1)

# the router's rule check over the whole die with the marked nets routed again (flow/cirt/tidy.tcl)
$(BUILD)/5_tidy.odb: $(BUILD)/inputs/tidy.sha
	$(OPENROAD) $(BLOCK)/tidy.tcl > $(BUILD)/logs/5_tidy.log 2>&1 || (tail -20 $(BUILD)/logs/5_tidy.log; exit 1)

$(BUILD)/6_final.odb: $(BUILD)/inputs/finish.sha
	$(OPENROAD) $(BLOCK)/finish.tcl > $(BUILD)/logs/6_finish.log 2>&1 || (tail -20 $(BUILD)/logs/6_finish.log; exit 1)



# GDS: the kit's cells, pads and SRAMs streamed in under the routed DEF, with a run-time copy of the
# KLayout technology whose LEF paths count from the DEF's folder. Then the device fill around the cells,
# the seal ring, the project's fill on Metal1 to Metal5 (the kit's keeps 1.5 to 2 um from wires and left 800 um
# windows of the routed core under 25%) and the kit's TopMetal fill, which fills only inside a seal ring. The seal ring's PCell takes
# its width along y, so the die's height is passed as its width.
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# the SRAM LEFs name bit-cell leaves that the kit ships without a layout
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BLOCK)/fill.py $(BLOCK)/metal_fill.py
	@mkdir -p $(BUILD)/kit
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sg13g2.lyt --output $(BUILD)/kit/klayout.lyt \
	  --lef-files $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/sg13g2_io.lef $(KIT)/lef/bondpad_70x70.lef \
	  $(foreach m,$(SRAMS),$(KIT)/lef/$(m).lef) --reference-dir $(BUILD) --map-files $(KIT)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=cirt_chip -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/sg13g2_io.gds $(KIT)/gds/bondpad_70x70.gds $(foreach m,$(SRAMS),$(KIT)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$(BUILD)/6_final_cells.gds -rd tech_file=$(BUILD)/kit/klayout.lyt -rd layer_map=$(KIT)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1
	klayout -zz -r $(BLOCK)/fill.py -rd input=$(BUILD)/6_final_cells.gds -rd output=$(BUILD)/6_final_device_fill.gds >> $(BUILD)/logs/6_gds.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  $$(awk '/^DIEAREA/ {printf "-rd width=%g -rd height=%g", ($$8 - $$4) / 1000, ($$7 - $$3) / 1000}' $(BUILD)/6_final.def) \
	  -rd input=$(BUILD)/6_final_device_fill.gds -rd output=$(BUILD)/6_final_seal.gds >> $(BUILD)/logs/6_gds.log 2>&1
	klayout -zz -r $(BLOCK)/metal_fill.py -rd threads=$(FLOW_THREADS) -rd input=$(BUILD)/6_final_seal.gds \
	  -rd output=$(BUILD)/6_final_metal_fill.gds >> $(BUILD)/logs/6_gds.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/filler.py \
	  -rd no_activ -rd no_metal -rd output_file=$(BUILD)/6_final_top_fill.gds $(BUILD)/6_final_metal_fill.gds >> $(BUILD)/logs/6_gds.log 2>&1
	mv $(BUILD)/6_final_top_fill.gds $@

# timing of the final database in each mode at each corner, one session apiece, on the finish stage's
# extracted parasitics; the first line of each report gives WNS, TNS and the slew and capacitance misses
.PHONY: timing
timing: $(BUILD)/6_final.odb
	@status=0; for mode in func shift mbist; do for corner in slow fast; do \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner $(OPENROAD) $(BLOCK)/timing.tcl > $(BUILD)/logs/6_timing_$${mode}_$$corner.log 2>&1 || \
	    { tail -5 $(BUILD)/logs/6_timing_$${mode}_$$corner.log; status=1; }; \
	  head -1 $(BUILD)/reports/6_timing_$${mode}_$$corner.txt 2>/dev/null || status=1; \
	done; done; exit $$status

# Hand-off views of the finished database in FLOW_BUILD, which this target reads and never rebuilds: GDS,
# abstract LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and one SDC a mode. Each
# Liberty is written from a copy of the functional SDC whose board driving cell leaves out the clock ports.
# The views are then read back in a session of their own.
VIEWS ?= build/views
.PHONY: check-views
views:
	@for file in 6_final.odb 6_final.v 6_final.gds 6_final.slow.spef 6_final.fast.spef; do \
	  test -s $(BUILD)/$$file || { echo "views: no $(BUILD)/$$file; build it with make gds"; exit 1; }; \
	  test ! $(BUILD)/$$file -ot $(BUILD)/6_final.odb || { echo "views: $(BUILD)/$$file is older than the database"; exit 1; }; \
	done
	@mkdir -p $(VIEWS) $(BUILD)/logs
	sed -e '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' sdc/func.sdc > $(VIEWS)/cirt_chip_model.sdc
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/cirt_chip_model.sdc timeout 1800 $(OPENROAD) $(BLOCK)/views.tcl \
	    > $(BUILD)/logs/views_$$corner.log 2>&1 || { tail -20 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift mbist; do \
	  VIEW_MODE=$$mode VIEW_DIR=$(VIEWS) timeout 600 $(OPENROAD) $(BLOCK)/views.tcl \
	    > $(BUILD)/logs/views_$$mode.log 2>&1 || { tail -20 $(BUILD)/logs/views_$$mode.log; exit 1; }; \
	done
	cp $(BUILD)/6_final.gds $(VIEWS)/cirt_chip.gds
	cp $(BUILD)/6_final.v $(VIEWS)/cirt_chip.v
	ls -l $(VIEWS)
	set -o pipefail; VIEW_DIR=$(VIEWS) timeout 600 $(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(BUILD)/logs/views_check.log | \
	  grep -e '^PASS' -e '^FAIL' -e '^note' -e '^VIEWS'

# the read-back alone, on the views in VIEWS
check-views:
	VIEW_DIR=$(VIEWS) timeout 600 $(OPENROAD) scripts/check_views.tcl

# floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# standard-cell area by class on one stage's database, the placed one unless AREA_STAGE names another
AREA_STAGE ?= 3_place
.PHONY: area
area:
	CHECK_DB=$(BUILD)/$(AREA_STAGE).odb $(OPENROAD) scripts/area_by_class.tcl

# constraints and taps before routing
early: $(BUILD)/3_place.odb
	signoff run signoff/cirt.toml --early $(BUILD)/3_place.odb --out build/signoff-early

# feed points for signoff/cirt.toml's [power] table, where the pad straps land on the ring, to be copied
# there whenever the outline or the straps move
power-sources: $(BUILD)/2_floorplan.odb
	@$(OPENROAD) scripts/power_sources.tcl 2> /dev/null | grep '^sources'

# a picture of the placed floorplan
picture: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/picture.py $(BUILD)/reports/3_place.boxes $(BUILD)/reports/3_place.png

# the project's own measurements on the final netlist and database, each to its own report
CHECKS_OUT := build/checks
checks: $(BUILD)/6_final.odb
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for corner in slow fast; do \
	  CHECK_DB=$(BUILD)/6_final.odb CHECK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl \
	    > $(CHECKS_OUT)/clock_$$corner.log 2>&1 || status=1; \
	  grep -e '^utilization' -e '^clock ' -e 'CLOCK REPORT' $(CHECKS_OUT)/clock_$$corner.log; \
	done; \
	bash checks/fourstate/run.sh $(BUILD)/6_final.v || status=1; \
	bash checks/scan/run.sh $(BUILD)/6_final.v || status=1; \
	bash checks/mbist/run.sh $(BUILD)/6_final.v || status=1; \
	bash checks/clock_gating/run.sh $(BUILD)/6_final.v || status=1; \
	bash checks/power/run.sh $(BUILD)/6_final.v $(BUILD)/6_final.odb || status=1; \
	exit $$status

# current density of the supply grid at 1.25 times full load, on the per-segment currents of sign-off's ir
# item (full load, amperes) and the final DEF's supply wires and vias
IR_CURRENTS ?= build/signoff/ir
current-density:
	python3 scripts/current_density.py $(BUILD)/6_final.def $(IR_CURRENTS) $(KIT)/lef/sg13g2_tech.lef --scale 1.25

# the same check on its cases: it passes the one within the limits and fails each other on its own fault
DENSITY_CASES := tests/cases/current_density
# the pad-current sum of checks/power on a good case and on three bad ones that it must fail
PAD_CASES := tests/cases/pad_currents
pad-current-cases:
	@mkdir -p build
	python3 checks/power/pad_currents.py $(PAD_CASES)/feeds $(PAD_CASES)/within.csv VDD 10 | grep -q '^PAD CURRENTS VDD PASS'
	@for case in 'short carry 6.00 mA' 'unparsed line 3: unparsed' 'lonely no segment leaves'; do \
	  set -- $$case; name=$$1; shift; \
	  if python3 checks/power/pad_currents.py $(PAD_CASES)/feeds $(PAD_CASES)/$$name.csv VDD 10 > build/pad_current_case.log; then \
	    echo "pad currents: $$name passed"; exit 1; fi; \
	  grep -q "^FAIL.*$$*" build/pad_current_case.log || { cat build/pad_current_case.log; exit 1; }; \
	  echo "pad currents: $$name fails as it must: $$(grep -m1 '^FAIL' build/pad_current_case.log)"; \
	done

# the gate-level bench of checks/power on a netlist whose report-valid flop is inverted: every run must fail
# the bench, and the check with it (about 20 minutes, most of it the Verilator build)
POWER_CASE_NETLIST ?= $(BUILD)/1_synth.v
POWER_CASE_OUT := build/checks/power_case
power-bench-case:
	@mkdir -p $(POWER_CASE_OUT)
	python3 tests/cases/power_inverted_valid.py $(POWER_CASE_NETLIST) $(POWER_CASE_OUT)/inverted_valid.v
	@if POWER_BENCH_ONLY=1 POWER_OUT=$(POWER_CASE_OUT)/check bash checks/power/run.sh $(POWER_CASE_OUT)/inverted_valid.v \
	    > $(POWER_CASE_OUT)/check.log 2>&1; then cat $(POWER_CASE_OUT)/check.log; echo "power bench: inverted valid passed"; exit 1; fi
	@cat $(POWER_CASE_OUT)/check.log
	@grep -q '^POWER FAIL' $(POWER_CASE_OUT)/check.log
	@for run in idle anchor workload; do \
	  grep -q "^BENCH FAIL $$run" $(POWER_CASE_OUT)/check.log || { echo "power bench: $$run did not fail the bench"; exit 1; }; \
	done
	@echo "power bench: inverted valid fails as it must"

current-density-cases:
	@mkdir -p build
	python3 scripts/current_density.py $(DENSITY_CASES)/grid.def $(DENSITY_CASES)/within $(DENSITY_CASES)/tech.lef | \
	  grep -q '^CURRENT DENSITY PASS'
	@for case in 'grid.def over over 64.000 mA' 'grid.def unparsed line 3: unparsed' 'grid.def no_vss missing' \
	    'no_specialnets.def within no SPECIALNETS'; do \
	  set -- $$case; definition=$$1; folder=$$2; shift 2; \
	  if python3 scripts/current_density.py $(DENSITY_CASES)/$$definition $(DENSITY_CASES)/$$folder $(DENSITY_CASES)/tech.lef \
	      > build/current_density_case.log; then echo "current density: $$definition $$folder passed"; exit 1; fi; \
	  grep -q "^FAIL.*$$*" build/current_density_case.log || { cat build/current_density_case.log; exit 1; }; \
	  echo "current density: $$definition $$folder fails as it must: $$(grep -m1 '^FAIL' build/current_density_case.log)"; \
	done

# the sign-off command on the finished level, then the project's own checks
signoff: $(BUILD)/6_final.gds
	status=0; signoff run signoff/cirt.toml -D flow=$(BUILD) -j $(FLOW_THREADS) --record --out build/signoff || status=1; \
	$(MAKE) current-density || status=1; \
	$(MAKE) checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
