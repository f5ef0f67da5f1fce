# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/orfs
FLOW_THREADS ?= 8
OUTLINE ?= $(VARIANT)
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/csi_engine/$(OUTLINE)
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/csi_engine/$(OUTLINE)
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/csi_engine/$(OUTLINE)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and barring it maps every flop to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The narrowed outline is built from the base outline's netlist.
BASE_NETLIST = $(abspath $(FLOW_BUILD))/results/asap7/csi_engine/base/1_2_yosys.v
ifeq ($(OUTLINE),narrow)
FLOW_NETLIST = SYNTH_NETLIST_FILES=$(BASE_NETLIST)
endif

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=$(OUTLINE) \
	OUTLINE=$(OUTLINE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_NETLIST)

.PHONY: synth floorplan place cts route finish flow-ci floorplan-check floorplan-check-bad layout-picture

# STAGES
synth:
ifeq ($(OUTLINE),narrow)
	$(MAKE) --no-print-directory synth VARIANT=base OUTLINE=base
endif
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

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

# The check must fail on a damaged copy of the placed design, and name each
# of the three faults planted in it.
BAD_ODB = $(FLOW_BUILD)/floorplan_bad/3_place.odb

floorplan-check-bad: place
	mkdir -p $(dir $(BAD_ODB))
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(BAD_ODB) openroad -no_init -exit tests/cases/floorplan_bad.tcl
	! $(CHECK_ENV) PLACED_ODB=$(BAD_ODB) BASE_ODB= openroad -no_init -exit scripts/check_floorplan.tcl > $(dir $(BAD_ODB))/check.log 2>&1
	grep -q "FAIL macro .*g_bank.*3.*u_copy1/u_macro is in R90" $(dir $(BAD_ODB))/check.log
	grep -q "FAIL port query_valid lies in the east 8%" $(dir $(BAD_ODB))/check.log
	grep -q "FAIL scan chain 2 breaks" $(dir $(BAD_ODB))/check.log
	@echo "floorplan check failed on the damaged copy, as it must"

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
