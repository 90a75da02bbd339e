# Hungerford-TNR flow settings

export DESIGN_NAME     = tnr_top
export DESIGN_NICKNAME = tnr
export PLATFORM        = asap7

TNR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export TNR_SCRIPTS = $(TNR_ROOT)/flow/scripts

# Sources
# design.json lists the RTL, relative to the repository root.
export DESIGN_JSON ?= $(TNR_ROOT)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) not found: the flow takes its file list from it)
endif
DESIGN_FILES    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
export VERILOG_FILES        = $(addprefix $(TNR_ROOT)/,$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS = $(addprefix $(TNR_ROOT)/,$(DESIGN_INCLUDES))
export SDC_FILE             = $(TNR_ROOT)/constraints/tnr.sdc

# SRAM views, from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# The first Vt gives the flip-flops, ties and clock buffers.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Map for delay: no adder map, no ABC pass inside synth, ABC speed script.
# DONT_USE_CELLS is passed on make's command line by the repository
# Makefile, because the platform overwrites it here.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# Floorplan
# The outline is fixed at RTL freeze: a 318.816 x 81.000 um core, which the
# synthesised area at 53% utilization and a 4:1 ratio gave. outline.tcl
# sizes the core from the area instead when both are set empty.
export TNR_UTILIZATION    = 53
export TNR_ASPECT_RATIO   = 4
export TNR_CORE_WIDTH    ?= 318.816
export TNR_CORE_HEIGHT   ?= 81.000
export PRE_FLOORPLAN_TCL  = $(TNR_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(TNR_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS     = $(TNR_SCRIPTS)/io_pins.tcl
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

# Macros and taps
export MACRO_PLACEMENT_TCL = $(TNR_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Power grid
export PDN_TCL = $(TNR_SCRIPTS)/pdn.tcl

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(TNR_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TNR_SCRIPTS)/connect_supplies.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# Clock tree
# The tree builder gets its buffers and its own rule off. The post-tree
# script rereads the SDC, splits tree nets whose sinks see arrivals more than
# TNR_CLOCK_SPLIT_SPREAD_PS apart, builds each gated branch to the latency of
# the ungated registers within TNR_GATE_TOLERANCE_PS, delays pclk to the
# arrival of clk, hangs the SRAM gates, moves port registers that lie off the
# mean arrival to other taps, repairs at both corners and then puts the clock
# nets on a rule of double spacing.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL           = $(TNR_SCRIPTS)/cts.tcl
export POST_CTS_TCL          = $(TNR_SCRIPTS)/cts_post.tcl
export TNR_SDC               = $(SDC_FILE)
export TNR_SRAM_LEAD_PS      = 50
export TNR_SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export TNR_SRAM_PAD_BUFFER   = BUFx2_ASAP7_75t_R
export TNR_ROOT_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TNR_PORT_CLOCK_TOLERANCE_PS = 8
export TNR_CLOCK_SPLIT_SPREAD_PS = 25
export TNR_GATE_TOLERANCE_PS = 10
export TNR_GATE_PAD_PS       = 30
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 20
export TNS_END_PERCENT       = 10
export TNR_CTS_REPAIR       ?= 1

# Repair margins
# FF hold fell from +6.6 ps at global route (run G1) to -3.0 ps at
# sign-off, and routing detours left 4 pins over the slew limit (0.434 ns
# against 0.32) and 2 over the capacitance limit (run signoff-first). Repair keeps 20 ps of hold
# and 20% of slew and capacitance in hand for them.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export TNR_ECO_HOLD_MARGIN_PS = 5
export TNR_ECO_PORT_LIMIT_PS = 30
export TNR_ECO_SETUP_TARGET_PS = 2

# The ECO's first step (eco.tcl) repairs with new cells, moves the leaf of a
# late port register up its tree and reroutes only the nets it touched. The
# router then sees every other routed net as fixed, which took its route from
# 45 minutes, stopped unfinished (run E2), to under five (run E3). The second
# step (eco_vt.tcl) swaps threshold flavours and needs no routing.
# The first step is off by default. The router checks no corner spacing or
# end-of-line rule against the held nets, so each route leaves new markers
# where freed nets meet held ones, and routing the nets of those markers again
# made new ones elsewhere (run E8 on the fresh clone's routed design: 3 new
# markers after the first route, 5 after the first repair round, 62 minutes
# and 47 minutes at four threads). The second step alone met the ECO's targets
# on the same design (run E9). TNR_ECO_REROUTE = 1 turns the first step on.
export TNR_ECO_REROUTE ?= 0

# Global route
# The summary feeds the gate in front of detailed routing: no overflow, and
# setup at SS no worse than TNR_GRT_WNS_FLOOR_PS.
export POST_GLOBAL_ROUTE_TCL = $(TNR_SCRIPTS)/global_route_post.tcl
export TNR_GRT_WNS_FLOOR_PS  = -30

# Final report, GDS and ECO
# The platform ships no layout for the SRAM, so the GDS holds an empty cell
# in its place.
export PRE_FINAL_REPORT_TCL  = $(TNR_SCRIPTS)/supply_rc.tcl
export POST_FINAL_REPORT_TCL = $(TNR_SCRIPTS)/final_post.tcl
export SKIP_REPORT_METRICS   = 1
export GDS_ALLOW_EMPTY       = fakeram_256x64
