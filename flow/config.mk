export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = csi_engine
export DESIGN_NICKNAME = csi_engine
export PLATFORM = asap7

# SOURCES
# The macros' behavioural models stay out of synthesis, so the platform's
# Liberty views make them black boxes.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# CONSTRAINTS
# The flow's own SDC leaves scan_en free, so that shift paths get hold repair.
export CSI_SDC = $(PROJECT_DIR)/constraints/csi_engine_flow.sdc
export SDC_FILE = $(CSI_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 888.888

# MACROS
MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# CORNERS
# The fakeram views are typical only, so the same file serves both corners
# and the SDC derates them.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT first gives the flops and clock buffers. The stock adder map and ABC's
# area script left multipliers too slow for the core clock.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
export OUTLINE ?= base
export TARGET_UTILIZATION = 46
export DIE_ASPECT_RATIO = 1.6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/port_regions.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_floorplan_stage.tcl

# PLACEMENT
# The band above the report store carries most of the logic, so the global
# density target is the band's own.
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Repair aims 20% under each slew limit. Run 7 routed a 9-pin net of the
# report store across 135 um from a flop, whose far pins saw 360 ps at SS
# against 320 after the estimate had passed it.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_OUT_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_IN_BUFFER = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place_stage.tcl

# CLOCK TREE
# LVT buffers of one size on M4 to M7. The clock gates form the tree's
# macro clusters, kept small so that their clock pins see a short net. The
# SRAM clock pins hang three or four buffer levels above the flops, each
# through a buffer of its own. The tree builder keeps only to the buffers'
# Liberty slew limit, so a post-tree hook splits every clock net whose slow
# corner estimate is over CLOCK_SLEW_TARGET (ps), 10 ps under the SDC's
# clock-path limit to leave room for the routed wires.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12f_ASAP7_75t_L -distance_between_buffers 40 \
	-sink_clustering_size 24 -sink_clustering_max_diameter 20 \
	-macro_clustering_size 4 -macro_clustering_max_diameter 30
export MIN_CLK_ROUTING_LAYER = M4
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export MACRO_CLOCK_HEIGHT = 3
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# At the end of the tree stage of runs 8 and 8n, the placement estimate of
# each macro's clock lead stood up to 6.9 ps above sign-off's figure where
# the lead was under 100 ps (flow/macro_clock_lead.tcl). A macro estimated
# under 10 ps of lead there is moved to another tap.
export MACRO_CLOCK_MIN_LEAD = 10
export MACRO_CLOCK_TRIES = 4
# The leaf buffers of port registers that stand more than PORT_CLOCK_SHARE
# percent of the period from their clock's mean at the slow corner are
# joined, or a buffer up to two levels above them, to a nearer-timed tree
# net within PORT_CLOCK_RADIUS um (flow/port_clock_balance.tcl). Sign-off
# allows 5%; run 9's estimate at the end of the tree stage read 7.6 ps under
# sign-off's figure on the result port's registers (+44.8 against 52.4 ps).
export PORT_CLOCK_SHARE = 3
export PORT_CLOCK_RADIUS = 40
export PORT_CLOCK_TRIES = 4
# Each output's -max delay is raised in the tree stage by the time its
# reference register is clocked after the mean at the slow corner, plus
# this margin (ps) for the change of that figure to the routed block
# (flow/port_output_budget.tcl).
export PORT_OUTPUT_MARGIN = 10
export CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_SLEW_TARGET = 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Setup repair after the tree and at global route aims this far above zero
# (ps). In runs 14 and 14n, timed in func mode at SS, the 327 and 287
# endpoints under 20 ps at global route came out of detailed routing 6.6 ps
# worse at the 5th percentile in the base and better in the narrowed
# outline, and the base's report store controls up to 19 ps worse. The
# margin is the closure aim of 5 ps plus 7 ps of that shift; the tail is
# left to the ECO. The floorplan's repair, on ideal clocks, keeps zero.
export ROUTE_SETUP_MARGIN = 12
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_margin.tcl
# Run 6's final database, timed at FF with the placement estimate and with
# the extracted parasitics: on the 6,849 scan inputs the estimate was more
# optimistic by 5.5 ps at the 95th percentile, 12.4 ps at the 99th and
# 21.1 ps at most. The margin covers the 99th percentile, and the last few
# misses go to the ECO stage on the routed database.
export HOLD_SLACK_MARGIN = 12

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# ECO ON THE ROUTED DATABASE
# In the detailed-route session, after the router's last pass (flow/eco.tcl):
# a plan per mode from the extracted routed database, then the edits and a
# second routing pass over the touched nets. Every endpoint under a margin
# is planned, and each planned edit must leave it above the margin (ps). The
# margins are the closure aims of the specification (setup 5 ps at SS in
# func, hold 6 ps in every mode and corner) plus 2 ps for the nets that the
# edits reroute and for the ECO's own timing, which came within 1 ps of
# sign-off's on run 5's routed database.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl
export ECO_MODES = shift func
export ECO_SETUP_MARGIN = 7
export ECO_HOLD_MARGIN = 8
# A delay cell splits its pin's net, and the loads that stay on it lose
# early arrival once it is rerouted: 5.65 ps on the copy 1 SRAM's wd_in[61]
# in run 15 (+8.96 to +3.31 ps at FF). Those under the hold margin plus this
# window (ps) take a delay cell too.
export ECO_HOLD_SPLIT_WINDOW = 8
export ECO_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export ECO_REPEATER_CELL = BUFx12f_ASAP7_75t_SL
# A clock net whose routed slew at a load pin exceeds the SDC's clock-path
# limit (ps) less the margin has its driving buffer cloned for its far half
# of loads (flow/eco_plan.tcl, flow/eco.tcl).
export ECO_CLOCK_SLEW_LIMIT = 60
export ECO_CLOCK_SLEW_MARGIN = 4
# Before a repeater, a setup miss takes SLVT twins of the combinational
# cells on its path (flow/eco_plan.tcl), which need no routing.
# A setup repeater is planned on a wire of at least this many ps. On 69 and
# 77 ps wires it gained 17 to 18 ps (the ECO trial on run 9's routed
# database, run 8); on a 30 ps wire it cost 3 to 7 ps (runs 9 and 9e).
export ECO_REPEATER_MIN_WIRE = 50
