# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/orfs
# Results repeat only at a fixed thread count, so the counts are pinned.
# make signoff builds both revisions side by side at FLOW_THREADS each, and
# their detailed routes one after the other at ROUTE_THREADS.
FLOW_THREADS = 7
ROUTE_THREADS = 14
OUTLINE ?= $(VARIANT)
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/csi_engine/$(OUTLINE)
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/csi_engine/$(OUTLINE)
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/csi_engine/$(OUTLINE)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and barring it maps every flop to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The narrowed outline is built from the base outline's synthesis. Its
# results are copied with their times, so that the flow sees them as up to
# date for the narrowed variant too.
BASE_RESULTS = $(FLOW_BUILD)/results/asap7/csi_engine/base
BASE_SYNTH_FILES = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=$(OUTLINE) \
	OUTLINE=$(OUTLINE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place cts grt route finish bumps flow-ci floorplan-check floorplan-check-bad layout-picture routed-picture routed-views

# STAGES
synth:
ifeq ($(OUTLINE),narrow)
	$(MAKE) --no-print-directory synth VARIANT=base OUTLINE=base
	mkdir -p $(FLOW_RESULTS)
	cd $(BASE_RESULTS) && cp -p $(BASE_SYNTH_FILES) $(abspath $(FLOW_RESULTS))/
else
	$(ORFS) synth
endif

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# Global routing alone, to judge overflow and timing before detailed routing
grt: cts
	$(ORFS) grt

# Two detailed routes at once need more memory than the machine has (about
# 25 GB each), so a revision waits for the other's to end. A route stage
# that is up to date takes no lock.
ROUTE_LOCK ?= $(abspath $(FLOW_BUILD))/route.lock

route: grt
	if ! $(ORFS) -q $(abspath $(FLOW_RESULTS))/5_route.odb; then flock $(ROUTE_LOCK) $(ORFS) NUM_CORES=$(ROUTE_THREADS) route; fi

finish: route
	$(ORFS) finish

# ECO ON THE ROUTED DATABASE
# The ECO runs inside the detailed-route stage (POST_DETAIL_ROUTE_TCL,
# flow/eco.tcl), so that its second routing pass is part of the stage and
# the fill, final report and GDS steps run once. This target shows its
# record: the plans of both modes and each edit.
ECO_DIR = $(FLOW_RESULTS)/eco

.PHONY: eco
eco: route
	@test -f $(ECO_DIR)/eco.txt || { echo "ECO FAIL no record $(ECO_DIR)/eco.txt"; exit 1; }
	cat $(ECO_DIR)/eco.txt

# STAGE HASHES
# The sha1 of each stage's database, to compare one build with another.
STAGE_DATABASES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt eco/5_2_route_before_eco 5_2_route \
	5_3_fillcell 6_1_fill 6_final
STAGE_HASHES = build/logs/stage-hashes-$(OUTLINE).txt

.PHONY: stage-hashes
stage-hashes:
	mkdir -p $(dir $(STAGE_HASHES))
	for stage in $(STAGE_DATABASES); do \
		file=$(FLOW_RESULTS)/$$stage.odb; \
		if [ -f $$file ]; then echo "$$stage $$(sha1sum < $$file | cut -d' ' -f1)"; else echo "$$stage missing"; fi; \
	done > $(STAGE_HASHES)
	cat $(STAGE_HASHES)

# CI PATH
# Synthesis, floorplan and placement stop on an unmatched constraint, an
# unconstrained endpoint, an illegal macro or an unconnected supply.
flow-ci: floorplan-check floorplan-check-bad

# FLOORPLAN AND SCAN CHECK
# The narrowed outline is compared pin by pin with the base one.
CHECK_ENV = FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	OUTLINE=$(OUTLINE) \
	FLOW_CONFIG=flow/config.mk \
	BASE_ODB=$(if $(filter narrow,$(OUTLINE)),$(FLOW_BUILD)/results/asap7/csi_engine/base/3_place.odb)

floorplan-check: place
	$(CHECK_ENV) openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on damaged copies of the floorplan, the placed design
# and the flow settings of the base outline, and name each of the five
# faults planted in them.
BAD_ODB = $(FLOW_BUILD)/floorplan_bad/3_place.odb
BAD_FLOORPLAN_ODB = $(FLOW_BUILD)/floorplan_bad/2_floorplan.odb
BAD_FLOW_CONFIG = $(FLOW_BUILD)/floorplan_bad/config.mk

floorplan-check-bad: place
	mkdir -p $(dir $(BAD_ODB))
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
		BAD_ODB=$(BAD_ODB) BAD_FLOORPLAN_ODB=$(BAD_FLOORPLAN_ODB) BAD_FLOW_CONFIG=$(BAD_FLOW_CONFIG) \
		openroad -no_init -exit tests/cases/floorplan_bad.tcl
	! $(CHECK_ENV) FLOORPLAN_ODB=$(BAD_FLOORPLAN_ODB) PLACED_ODB=$(BAD_ODB) FLOW_CONFIG=$(BAD_FLOW_CONFIG) BASE_ODB= \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(dir $(BAD_ODB))/check.log 2>&1
	grep -q "FAIL macro .*g_bank.*3.*u_copy1/u_macro is in R90" $(dir $(BAD_ODB))/check.log
	grep -q "FAIL port query_valid lies in the east 8%" $(dir $(BAD_ODB))/check.log
	grep -q "FAIL scan chain 2 breaks" $(dir $(BAD_ODB))/check.log
	grep -q "FAIL floorplan utilization .*% is off the specification's 46%" $(dir $(BAD_ODB))/check.log
	grep -q "FAIL TARGET_UTILIZATION is 52, not the specification's 46%" $(dir $(BAD_ODB))/check.log
	@echo "floorplan check failed on the damaged copies, as it must"

# PICTURES
# Placed layout, cell density and routing demand, as PNG files.
MAPS_DIR = $(FLOW_REPORTS)/maps
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

layout-picture: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb MAPS_DIR=$(MAPS_DIR) openroad -no_init -exit scripts/placement_maps.tcl
	klayout -zz -r scripts/layout_picture.py -rd maps=$(MAPS_DIR) -rd lefs="$(PICTURE_LEFS)" \
		-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Signal wire density of the routed layout, M3 to M7
routed-picture: finish
	mkdir -p $(MAPS_DIR)
	klayout -zz -r scripts/routed_picture.py -rd def=$(FLOW_RESULTS)/6_final.def -rd lefs="$(PICTURE_LEFS)" \
		-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd top_share=0.25 -rd out=$(MAPS_DIR)/routed.png

# The flow's own routed layout and congestion views, reduced for runs/
routed-views: finish
	convert $(FLOW_REPORTS)/final_routing.webp.png -resize 850x550 -colors 64 runs/route_$(OUTLINE).png
	convert $(FLOW_REPORTS)/final_congestion.webp.png -resize 850x550 -colors 64 runs/route_$(OUTLINE)_congestion.png

# BUMP FEED POINTS
# The committed feed points must be those that the floorplan gives.
BUMPS_TOML = signoff/csi_engine.bumps-$(OUTLINE).toml

bumps: floorplan
	mkdir -p build/bumps
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb BUMPS_TOML=build/bumps/$(OUTLINE).toml \
		openroad -no_init -exit scripts/bump_sources.tcl
	diff build/bumps/$(OUTLINE).toml $(BUMPS_TOML)

# PIN ORDER AND COMPARISON
# The pin order of each revision is written from its routed database. North,
# south and west pins must match exactly between the revisions, and east pins
# keep their order on the moved edge. PIN_STAGE=3_place compares the placed
# databases instead.
PIN_STAGE ?= 6_final
OUTLINE_RESULTS = $(FLOW_BUILD)/results/asap7/csi_engine
PIN_BAD_DIR = $(FLOW_BUILD)/pins_bad

.PHONY: pin-order pin-compare pin-compare-bad

pin-order:
	PIN_ODB=$(FLOW_RESULTS)/$(PIN_STAGE).odb PIN_ORDER=$(FLOW_RESULTS)/$(PIN_STAGE).pins \
		openroad -no_init -exit scripts/pin_order.tcl

pin-compare:
	for outline in base narrow; do \
		PIN_ODB=$(OUTLINE_RESULTS)/$$outline/$(PIN_STAGE).odb PIN_ORDER=$(OUTLINE_RESULTS)/$$outline/$(PIN_STAGE).pins \
			openroad -no_init -exit scripts/pin_order.tcl || exit 1; \
	done
	tclsh scripts/pin_compare.tcl $(OUTLINE_RESULTS)/base/$(PIN_STAGE).pins $(OUTLINE_RESULTS)/narrow/$(PIN_STAGE).pins

# The comparison must fail on a copy of the narrowed database in which one
# south pin moved a track east, and name that pin alone.
pin-compare-bad:
	mkdir -p $(PIN_BAD_DIR)
	PIN_ODB=$(OUTLINE_RESULTS)/base/$(PIN_STAGE).odb PIN_ORDER=$(PIN_BAD_DIR)/base.pins \
		openroad -no_init -exit scripts/pin_order.tcl
	PIN_ODB=$(OUTLINE_RESULTS)/narrow/$(PIN_STAGE).odb BAD_ODB=$(PIN_BAD_DIR)/narrow_moved.odb \
		openroad -no_init -exit tests/cases/pin_moved.tcl
	PIN_ODB=$(PIN_BAD_DIR)/narrow_moved.odb PIN_ORDER=$(PIN_BAD_DIR)/narrow_moved.pins \
		openroad -no_init -exit scripts/pin_order.tcl
	! tclsh scripts/pin_compare.tcl $(PIN_BAD_DIR)/base.pins $(PIN_BAD_DIR)/narrow_moved.pins > $(PIN_BAD_DIR)/compare.log
	grep -F "FAIL south pin haddr[3] moved" $(PIN_BAD_DIR)/compare.log
	! grep "^FAIL" $(PIN_BAD_DIR)/compare.log | grep -v -F "pin haddr[3] "
	@echo "pin comparison failed on the moved south pin alone, as it must"

# SCAN SHIFT AND RESET SIMULATIONS
# Icarus on the final netlist with the kit's cell models, and for the reset
# run also on the RTL. The chain file comes from the stitching, never from
# the netlist under test.
SIM_BUILD ?= build/sim
SIM_DIR = $(SIM_BUILD)/$(OUTLINE)
SIM_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SIM_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SIM_THREADS ?= 4
KIT_VERILOG = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS = $(SIM_BUILD)/cells/asap7_cells.v
MACRO_MODELS = $(sort $(wildcard macros/*.sv))
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SCAN_BAD_DIR = $(SIM_DIR)/scan-shift-bad
RESET_BAD_DIR = $(SIM_DIR)/reset-x-bad

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(dir $@)
	tclsh scripts/cell_models.tcl $@ $(KIT_VERILOG)

# Netlist, build folder. The exit status of vvp is kept in the log, so that
# a run only passes on a clean exit that prints SCAN PASS and no SCAN FAIL.
define scan_shift
	@test -f $(1) || { echo "SCAN FAIL no netlist $(1)"; exit 1; }
	mkdir -p $(2)
	tclsh scripts/scan_chain_bench.tcl $(SCAN_CHAINS) $(1) $(2)/scan_chains.svh
	iverilog -g2012 -s scan_shift_tb -I $(2) -o $(2)/scan_shift.vvp tb/scan_shift_tb.sv $(1) $(MACRO_MODELS) $(CELL_MODELS) > $(2)/build.log 2>&1 || { cat $(2)/build.log; exit 1; }
	vvp -n $(2)/scan_shift.vvp > $(2)/scan_shift.log 2>&1; echo "vvp exit $$?" >> $(2)/scan_shift.log
	grep -E "^(chain|SCAN|vvp exit)" $(2)/scan_shift.log
endef
scan_shift_passed = grep -q "^vvp exit 0$$" $(1) && grep -q "^SCAN PASS" $(1) && ! grep -q "SCAN FAIL" $(1)

# Name, sources, build folder.
define reset_x
	mkdir -p $(3)
	iverilog -g2012 -s reset_x_tb -o $(3)/reset_x.vvp tb/reset_x_tb.sv $(2) $(MACRO_MODELS) $(CELL_MODELS) > $(3)/build.log 2>&1 || { cat $(3)/build.log; exit 1; }
	vvp -n $(3)/reset_x.vvp > $(3)/reset_x.log 2>&1; echo "vvp exit $$?" >> $(3)/reset_x.log
	grep -v "finish called" $(3)/reset_x.log | sed "s/^/$(1): /"
endef
reset_x_passed = grep -q "^vvp exit 0$$" $(1) && grep -q "^RESET X PASS" $(1) && ! grep -q "RESET X FAIL" $(1)

scan-shift: $(CELL_MODELS)
	$(call scan_shift,$(SIM_NETLIST),$(SIM_DIR)/scan-shift)
	$(call scan_shift_passed,$(SIM_DIR)/scan-shift/scan_shift.log)

# The bench must fail on chain 3 cut at one SI pin, and on a chain file that
# is missing or has a chain fewer than the netlist.
scan-shift-bad: $(CELL_MODELS)
	@test -f $(SIM_ODB) || { echo "SCAN FAIL no database $(SIM_ODB)"; exit 1; }
	mkdir -p $(SCAN_BAD_DIR)
	! tclsh scripts/scan_chain_bench.tcl $(SCAN_BAD_DIR)/no_such_chains.txt $(SIM_NETLIST) $(SCAN_BAD_DIR)/unused.svh 2> $(SCAN_BAD_DIR)/missing.log
	grep "SCAN FAIL .*no_such_chains.txt does not exist" $(SCAN_BAD_DIR)/missing.log
	sed '/^chain 7 /,$$d' $(SCAN_CHAINS) > $(SCAN_BAD_DIR)/seven_chains.txt
	! tclsh scripts/scan_chain_bench.tcl $(SCAN_BAD_DIR)/seven_chains.txt $(SIM_NETLIST) $(SCAN_BAD_DIR)/unused.svh 2> $(SCAN_BAD_DIR)/count.log
	grep "SCAN FAIL .* has 8 bits of scan_in, .* has 7 chains" $(SCAN_BAD_DIR)/count.log
	SCAN_ODB=$(SIM_ODB) SCAN_CHAINS=$(SCAN_CHAINS) CUT_NETLIST=$(SCAN_BAD_DIR)/csi_engine_cut.v \
		openroad -no_init -exit -threads $(SIM_THREADS) tests/cases/scan_chain_cut.tcl > $(SCAN_BAD_DIR)/cut.log 2>&1
	grep "chain 3 cut at SI" $(SCAN_BAD_DIR)/cut.log
	$(call scan_shift,$(SCAN_BAD_DIR)/csi_engine_cut.v,$(SCAN_BAD_DIR))
	! { $(call scan_shift_passed,$(SCAN_BAD_DIR)/scan_shift.log); }
	grep -q "^SCAN FAIL chain 3: scan_out is x" $(SCAN_BAD_DIR)/scan_shift.log
	! grep -q "^SCAN FAIL chain [0-24-9]" $(SCAN_BAD_DIR)/scan_shift.log
	@echo "scan shift failed on chain 3 alone, and on the missing and short chain files, as it must"

reset-x: $(CELL_MODELS)
	$(call reset_x,rtl,$(RTL_FILES),$(SIM_DIR)/reset-x-rtl)
	$(call reset_x_passed,$(SIM_DIR)/reset-x-rtl/reset_x.log)
	@test -f $(SIM_NETLIST) || { echo "RESET X FAIL no netlist $(SIM_NETLIST)"; exit 1; }
	$(call reset_x,netlist,$(SIM_NETLIST),$(SIM_DIR)/reset-x-netlist)
	$(call reset_x_passed,$(SIM_DIR)/reset-x-netlist/reset_x.log)

# The run must fail on a copy of the RTL in which query_ready has no reset.
reset-x-bad: $(CELL_MODELS)
	tclsh tests/cases/reset_x_lost_reset.tcl rtl $(RESET_BAD_DIR)/rtl
	$(call reset_x,lost reset,$(patsubst rtl/%,$(RESET_BAD_DIR)/rtl/%,$(RTL_FILES)),$(RESET_BAD_DIR))
	! { $(call reset_x_passed,$(RESET_BAD_DIR)/reset_x.log); }
	grep -q "^RESET X FAIL query_ready is x" $(RESET_BAD_DIR)/reset_x.log
	@echo "reset run failed on query_ready without its reset, as it must"

# OWN POST-ROUTE CHECKS
# Insertion delay, skew, SRAM clock advance, clock-pin slew and SRAM input hold
# in each mode at each corner, and the cell mix, on the final database. Each
# run writes its report, and the target fails unless every report passed.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
OWN_DIR = $(FLOW_REPORTS)/own_checks
OWN_MODES = func shift
OWN_CORNERS = SS FF TT
CLOCK_REPORTS = $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),clock-report-$(mode)-$(corner)))

# Without the SPEF the scripts stop, unless ESTIMATE=global_route is given.
ESTIMATE ?=
PARASITICS_ENV = SPEF=$(if $(ESTIMATE),,$(FINAL_SPEF)) ESTIMATE=$(ESTIMATE) FLOW_HOME=$(FLOW_HOME)

.PHONY: own-checks own-checks-bad cell-mix $(CLOCK_REPORTS)
$(CLOCK_REPORTS): clock-report-%: finish
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/clock_$(subst -,_,$*).txt
	-FINAL_ODB=$(FINAL_ODB) $(PARASITICS_ENV) MODE_SDC=constraints/csi_engine_$(word 1,$(subst -, ,$*)).sdc \
		CORNER=$(word 2,$(subst -, ,$*)) REPORT=$(OWN_DIR)/clock_$(subst -,_,$*).txt \
		openroad -no_init -exit scripts/clock_report.tcl > $(OWN_DIR)/clock_$(subst -,_,$*).log 2>&1

cell-mix: finish
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/cell_mix.txt
	-FINAL_ODB=$(FINAL_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) REPORT=$(OWN_DIR)/cell_mix.txt \
		openroad -no_init -exit scripts/cell_mix.tcl > $(OWN_DIR)/cell_mix.log 2>&1

# A report that is missing or does not end in PASSED fails.
OWN_REPORTS = $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/clock_$(mode)_$(corner).txt)) \
	$(OWN_DIR)/cell_mix.txt

own-checks: $(CLOCK_REPORTS) cell-mix
	@status=0; for report in $(OWN_REPORTS); do \
		if ! tail -n 1 $$report 2>/dev/null | grep -q "PASSED$$"; then \
			echo "$$report:"; grep "^FAIL" $$report || echo "no report, see $${report%.txt}.log"; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "own checks passed, reports in $(OWN_DIR)"; fi; exit $$status

# Each check must fail on a damaged input and name the fault planted in it:
# a clock buffer at its weakest size, an SRAM clock behind a delay chain
# (its input hold and its advance),
# every RVT cell swapped to SLVT, no parasitics, and constraints without a
# clock-path slew limit.
OWN_BAD_DIR = $(FLOW_BUILD)/own_checks_bad/$(OUTLINE)
FUNC_SDC = constraints/csi_engine_func.sdc

own-checks-bad: finish
	mkdir -p $(OWN_BAD_DIR)
	FINAL_ODB=$(FINAL_ODB) BAD_ODB=$(OWN_BAD_DIR)/clock_slew.odb openroad -no_init -exit tests/cases/clock_slew_bad.tcl
	! FINAL_ODB=$(OWN_BAD_DIR)/clock_slew.odb $(PARASITICS_ENV) MODE_SDC=$(FUNC_SDC) CORNER=SS REPORT=$(OWN_BAD_DIR)/clock_slew_SS.txt \
		openroad -no_init -exit scripts/clock_report.tcl > $(OWN_BAD_DIR)/clock_slew_SS.log 2>&1
	grep -q -F "FAIL clock net of $$(cat $(OWN_BAD_DIR)/clock_slew.name)/Y (BUFx2_" $(OWN_BAD_DIR)/clock_slew_SS.txt
	FINAL_ODB=$(FINAL_ODB) BAD_ODB=$(OWN_BAD_DIR)/sram_hold.odb openroad -no_init -exit tests/cases/sram_hold_bad.tcl
	! FINAL_ODB=$(OWN_BAD_DIR)/sram_hold.odb $(PARASITICS_ENV) MODE_SDC=$(FUNC_SDC) CORNER=FF REPORT=$(OWN_BAD_DIR)/sram_hold_FF.txt \
		openroad -no_init -exit scripts/clock_report.tcl > $(OWN_BAD_DIR)/sram_hold_FF.log 2>&1
	grep -q -F "FAIL SRAM $$(cat $(OWN_BAD_DIR)/sram_hold.name): " $(OWN_BAD_DIR)/sram_hold_FF.txt
	grep -q -F "FAIL SRAM $$(cat $(OWN_BAD_DIR)/sram_hold.name) is clocked " $(OWN_BAD_DIR)/sram_hold_FF.txt
	FINAL_ODB=$(FINAL_ODB) BAD_ODB=$(OWN_BAD_DIR)/slvt.odb openroad -no_init -exit tests/cases/slvt_bad.tcl
	! FINAL_ODB=$(OWN_BAD_DIR)/slvt.odb FLOORPLAN_ODB=$(FLOORPLAN_ODB) REPORT=$(OWN_BAD_DIR)/cell_mix.txt \
		openroad -no_init -exit scripts/cell_mix.tcl > $(OWN_BAD_DIR)/cell_mix.log 2>&1
	grep -q "FAIL SLVT share .* is over the specification's 28%" $(OWN_BAD_DIR)/cell_mix.txt
	! FINAL_ODB=$(FINAL_ODB) SPEF= ESTIMATE= FLOW_HOME=$(FLOW_HOME) MODE_SDC=$(FUNC_SDC) CORNER=SS REPORT=$(OWN_BAD_DIR)/no_parasitics.txt \
		openroad -no_init -exit scripts/clock_report.tcl > $(OWN_BAD_DIR)/no_parasitics.log 2>&1
	grep -q "FAIL no SPEF given, and ESTIMATE is not global_route" $(OWN_BAD_DIR)/no_parasitics.txt
	tclsh tests/cases/sdc_no_clock_slew.tcl constraints $(OWN_BAD_DIR)/constraints
	! FINAL_ODB=$(FINAL_ODB) $(PARASITICS_ENV) MODE_SDC=$(OWN_BAD_DIR)/constraints/csi_engine_func.sdc CORNER=TT REPORT=$(OWN_BAD_DIR)/no_slew_limit_TT.txt \
		openroad -no_init -exit scripts/clock_report.tcl > $(OWN_BAD_DIR)/no_slew_limit_TT.log 2>&1
	grep -q "FAIL the SDC sets no clock-path max transition on core_clk" $(OWN_BAD_DIR)/no_slew_limit_TT.txt
	@echo "own checks failed on each damaged input, as they must"

# HAND-OFF VIEWS
# Built from the outline's final database into build/views/OUTLINE. Each
# Liberty view of the functional mode is written in an openroad session of
# its own with one corner loaded, from a copy of the sign-off SDC that sets
# no driving cell, because write_timing_model counts a port's driver into
# its arcs and gives every corner the slow clock-to-output when several are
# loaded. The SS and FF views carry the sign-off derates, SS with the late
# and FF with the early clock-to-output, for setup and hold at the top. The
# SPEF is the flow's own, since the kit's extraction rules hold one corner.
VIEWS_DIR = build/views/$(OUTLINE)
VIEW_CORNERS = SS TT FF
VIEW_THREADS ?= 2
VIEW_SDC = $(VIEWS_DIR)/sdc_view/csi_engine_func.sdc
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/csi_engine_func_$(corner).lib)
MODE_COPIES = $(foreach mode,$(OWN_MODES),$(VIEWS_DIR)/sdc/csi_engine_$(mode).sdc)
WRITTEN_SDCS = $(foreach mode,$(OWN_MODES),$(VIEWS_DIR)/csi_engine_$(mode).sdc)
VIEW_FILES = $(VIEWS_DIR)/csi_engine.gds $(VIEWS_DIR)/csi_engine.lef $(VIEWS_DIR)/csi_engine.pins $(VIEWS_DIR)/csi_engine.v \
	$(VIEWS_DIR)/csi_engine.spef $(VIEW_LIBS) $(MODE_COPIES) $(WRITTEN_SDCS) $(VIEWS_DIR)/scan_chains.txt
VIEW_ENV = FINAL_ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME)
CONSTRAINT_FILES = $(wildcard constraints/*.sdc)

.PHONY: views views-check views-check-bad

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES) $(VIEW_LIBS:.lib=.latency)

# A missing final database is built by the flow, an existing one is used as
# it stands.
$(FINAL_ODB) $(FINAL_SPEF) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.def:
	$(MAKE) --no-print-directory finish VARIANT=$(VARIANT) OUTLINE=$(OUTLINE)

$(VIEWS_DIR)/csi_engine.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/csi_engine.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/csi_engine.spef: $(FINAL_SPEF)
	mkdir -p $(@D)
	cp $< $@

# The flops of each chain in order, as the stitching wrote them
$(VIEWS_DIR)/scan_chains.txt: $(FINAL_ODB)
	mkdir -p $(@D)
	cp $(SCAN_CHAINS) $@

# Every pin with its edge, layer and coordinates, in order along each edge
$(VIEWS_DIR)/csi_engine.pins: $(FINAL_ODB) scripts/pin_order.tcl
	mkdir -p $(@D)
	PIN_ODB=$(FINAL_ODB) PIN_ORDER=$@ openroad -no_init -exit scripts/pin_order.tcl || { rm -f $@; exit 1; }

$(VIEWS_DIR)/csi_engine.lef: $(FINAL_ODB) flow/abstract.tcl
	mkdir -p $(VIEWS_DIR)/logs
	FINAL_ODB=$(FINAL_ODB) VIEW_LEF=$@ openroad -no_init -exit -threads $(VIEW_THREADS) flow/abstract.tcl \
		> $(VIEWS_DIR)/logs/abstract.log 2>&1 || { rm -f $@; tail -n 20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

# The sign-off constraints of both modes, with every file that they source
$(MODE_COPIES) &: $(CONSTRAINT_FILES)
	mkdir -p $(VIEWS_DIR)/sdc
	cp $(CONSTRAINT_FILES) $(VIEWS_DIR)/sdc/

$(VIEW_SDC): $(CONSTRAINT_FILES) scripts/view_sdc.tcl
	rm -rf $(VIEWS_DIR)/sdc_view
	tclsh scripts/view_sdc.tcl constraints $(VIEWS_DIR)/sdc_view

$(VIEWS_DIR)/csi_engine_func_%.lib: $(FINAL_ODB) $(FINAL_SPEF) $(VIEW_SDC) flow/timing_view.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEW_ENV) MODE_SDC=$(VIEW_SDC) CORNER=$* VIEW_LIB=$@ \
		openroad -no_init -exit -threads $(VIEW_THREADS) flow/timing_view.tcl > $(VIEWS_DIR)/logs/timing_view_$*.log 2>&1 \
		|| { rm -f $@ $(@:.lib=.latency); grep -v STA-1212 $(VIEWS_DIR)/logs/timing_view_$*.log | tail -n 20; exit 1; }

# The constraints as the sign-off reads them at SS, written out resolved
$(VIEWS_DIR)/csi_engine_%.sdc: $(FINAL_ODB) $(FINAL_SPEF) $(CONSTRAINT_FILES) flow/timing_view.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEW_ENV) MODE_SDC=constraints/csi_engine_$*.sdc CORNER=SS WRITTEN_SDC=$@ \
		openroad -no_init -exit -threads $(VIEW_THREADS) flow/timing_view.tcl > $(VIEWS_DIR)/logs/written_sdc_$*.log 2>&1 \
		|| { rm -f $@; grep -v STA-1212 $(VIEWS_DIR)/logs/written_sdc_$*.log | tail -n 20; exit 1; }

# VIEW CHECKS
# Each Liberty view is read back in OpenSTA under a top with one instance
# of the block, its pins compared with the netlist's ports, and its port
# timing held to the port budgets. The abstract is read back and its pins
# compared with the netlist's ports. Every run writes a report, and the
# target fails unless each report passed.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEW_CHECK_ENV = NETLIST=$(VIEWS_DIR)/csi_engine.v CONSTRAINTS=constraints TOP_DIR=$(VIEWS_CHECK_DIR) FLOW_HOME=$(FLOW_HOME)
LEF_CHECK_ENV = NETLIST=$(VIEWS_DIR)/csi_engine.v DEF=$(FLOW_RESULTS)/6_final.def FLOW_HOME=$(FLOW_HOME)
VIEW_REPORTS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/liberty_$(corner).txt) $(VIEWS_CHECK_DIR)/lef.txt
ARRIVAL_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/arrivals_$(corner).txt)

# The block's own sign-off timing at one corner, the output arrivals that
# the views' clock-to-output is held to. The views count from the clock
# pins, where the top's tree takes over from the driving cell that the
# sign-off sets on the clock ports, so the arrivals are timed without it.
$(VIEWS_CHECK_DIR)/arrivals_%.txt: $(VIEWS_DIR)/csi_engine.v $(VIEWS_DIR)/csi_engine.spef $(VIEW_SDC) scripts/port_arrivals.tcl
	mkdir -p $(@D)
	NETLIST=$(VIEWS_DIR)/csi_engine.v SPEF=$(VIEWS_DIR)/csi_engine.spef MODE_SDC=$(VIEW_SDC) CORNER=$* ARRIVALS=$@ FLOW_HOME=$(FLOW_HOME) \
		sta -no_init -exit scripts/port_arrivals.tcl > $(@D)/arrivals_$*.log 2>&1; \
		test -s $@ || { rm -f $@; grep -v STA-1212 $(@D)/arrivals_$*.log | tail -n 20; echo "FAIL no sign-off arrivals at $*"; exit 1; }

views-check: $(VIEW_FILES) $(ARRIVAL_FILES) $(FLOW_RESULTS)/6_final.def
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEW_REPORTS)
	-for corner in $(VIEW_CORNERS); do \
		$(VIEW_CHECK_ENV) VIEW_LIB=$(VIEWS_DIR)/csi_engine_func_$$corner.lib LATENCY=$(VIEWS_DIR)/csi_engine_func_$$corner.latency \
			ARRIVALS=$(VIEWS_CHECK_DIR)/arrivals_$$corner.txt CORNER=$$corner REPORT=$(VIEWS_CHECK_DIR)/liberty_$$corner.txt \
			sta -no_init -exit scripts/views_check.tcl > $(VIEWS_CHECK_DIR)/liberty_$$corner.log 2>&1; \
	done
	-$(LEF_CHECK_ENV) VIEW_LEF=$(VIEWS_DIR)/csi_engine.lef REPORT=$(VIEWS_CHECK_DIR)/lef.txt \
		openroad -no_init -exit -threads 1 scripts/lef_check.tcl > $(VIEWS_CHECK_DIR)/lef.log 2>&1
	@status=0; for report in $(VIEW_REPORTS); do \
		echo "$$report:"; \
		if ! tail -n 1 $$report 2>/dev/null | grep -q "PASSED$$"; then \
			grep "^FAIL" $$report || echo "no report, see $${report%.txt}.log"; status=1; \
		else \
			grep -E "^(mean |sign-off |group,|north |west |east |south |test |size |signal |supply |obstructions )" $$report; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "views check passed, reports in $(VIEWS_CHECK_DIR)"; fi; exit $$status

# The check must fail on a view with the setup arcs of query_valid made
# 400 ps slower, naming that pin alone, on a view cut short, on an FF view
# written without the derates and with the late clock-to-output, naming
# outputs on the hold side, and on an abstract without the pin weight_ready.
VIEWS_BAD_DIR = $(VIEWS_DIR)/check-bad

views-check-bad: $(VIEW_FILES) $(VIEWS_CHECK_DIR)/arrivals_SS.txt $(VIEWS_CHECK_DIR)/arrivals_FF.txt $(FLOW_RESULTS)/6_final.def
	mkdir -p $(VIEWS_BAD_DIR)
	tclsh tests/cases/view_slow_pin.tcl $(VIEWS_DIR)/csi_engine_func_SS.lib $(VIEWS_BAD_DIR)/slow_pin.lib query_valid 400
	! $(VIEW_CHECK_ENV) TOP_DIR=$(VIEWS_BAD_DIR) VIEW_LIB=$(VIEWS_BAD_DIR)/slow_pin.lib LATENCY=$(VIEWS_DIR)/csi_engine_func_SS.latency \
		ARRIVALS=$(VIEWS_CHECK_DIR)/arrivals_SS.txt CORNER=SS REPORT=$(VIEWS_BAD_DIR)/slow_pin.txt \
		sta -no_init -exit scripts/views_check.tcl > $(VIEWS_BAD_DIR)/slow_pin.log 2>&1
	grep -q "^FAIL query_valid setup: " $(VIEWS_BAD_DIR)/slow_pin.txt
	test "$$(grep -c '^FAIL' $(VIEWS_BAD_DIR)/slow_pin.txt)" = 1
	head -n 200 $(VIEWS_DIR)/csi_engine_func_SS.lib > $(VIEWS_BAD_DIR)/cut_short.lib
	! $(VIEW_CHECK_ENV) TOP_DIR=$(VIEWS_BAD_DIR) VIEW_LIB=$(VIEWS_BAD_DIR)/cut_short.lib LATENCY=$(VIEWS_DIR)/csi_engine_func_SS.latency \
		ARRIVALS=$(VIEWS_CHECK_DIR)/arrivals_SS.txt CORNER=SS REPORT=$(VIEWS_BAD_DIR)/cut_short.txt \
		sta -no_init -exit scripts/views_check.tcl > $(VIEWS_BAD_DIR)/cut_short.log 2>&1
	grep -q "^FAIL read_liberty " $(VIEWS_BAD_DIR)/cut_short.txt
	$(VIEW_ENV) MODE_SDC=$(VIEW_SDC) CORNER=FF VIEW_LIB=$(VIEWS_BAD_DIR)/without_ocv_FF.lib \
		openroad -no_init -exit -threads $(VIEW_THREADS) tests/cases/view_without_ocv.tcl > $(VIEWS_BAD_DIR)/without_ocv_FF_write.log 2>&1
	! $(VIEW_CHECK_ENV) TOP_DIR=$(VIEWS_BAD_DIR) VIEW_LIB=$(VIEWS_BAD_DIR)/without_ocv_FF.lib LATENCY=$(VIEWS_BAD_DIR)/without_ocv_FF.latency \
		ARRIVALS=$(VIEWS_CHECK_DIR)/arrivals_FF.txt CORNER=FF REPORT=$(VIEWS_BAD_DIR)/without_ocv_FF.txt \
		sta -no_init -exit scripts/views_check.tcl > $(VIEWS_BAD_DIR)/without_ocv_FF.log 2>&1
	grep -q "^FAIL .* clock-to-output: view .* later than the early arrival .* at FF (hold side)" $(VIEWS_BAD_DIR)/without_ocv_FF.txt
	grep -c "(hold side)" $(VIEWS_BAD_DIR)/without_ocv_FF.txt
	tclsh tests/cases/lef_missing_pin.tcl $(VIEWS_DIR)/csi_engine.lef $(VIEWS_BAD_DIR)/missing_pin.lef weight_ready
	! $(LEF_CHECK_ENV) VIEW_LEF=$(VIEWS_BAD_DIR)/missing_pin.lef REPORT=$(VIEWS_BAD_DIR)/missing_pin.txt \
		openroad -no_init -exit -threads 1 scripts/lef_check.tcl > $(VIEWS_BAD_DIR)/missing_pin.log 2>&1
	grep -q "^FAIL netlist port weight_ready is not a pin of the abstract" $(VIEWS_BAD_DIR)/missing_pin.txt
	@echo "views check failed on the slow pin, the cut view, the FF view without derates and the missing pin, as it must"
