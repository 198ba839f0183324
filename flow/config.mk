export DESIGN_NAME = cfe
export DESIGN_NICKNAME = cfe
export PLATFORM = sky130hd

# inputs from the project's make
export CFE_FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG)))
export SDC_FILE = $(CFE_SDC)
export SYNTH_NETLIST_FILES = $(CFE_NETLIST)

# corners and the grade's SRAM views
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB = $(GRADE_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(GRADE_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
export ADDITIONAL_LIBS = $(SRAM_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(CFE_FLOW_DIR)/stage_setup.tcl
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
    sky130_fd_sc_hd__sedfxtp_1 sky130_fd_sc_hd__sedfxtp_2 sky130_fd_sc_hd__sedfxtp_4 \
    sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxbp_2

# floorplan
# The die, core, macros and signal pins are release 1.2's, from the pin
# table; the utilization target and aspect are what that outline was sized for.
export PIN_TABLE = $(CFE_FLOW_DIR)/../release/pin_table.txt
export UTILIZATION_TARGET = 0.46
export ASPECT_WIDTH_PER_HEIGHT = 1.6
export TAP_DISTANCE = 14
export MACRO_ROW_HALO = 6
export OUTER_STRIP = 50
export MIN_CHANNEL = 50
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_OFFSET = 0.8
export PRE_FLOORPLAN_TCL = $(CFE_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(CFE_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CFE_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(CFE_FLOW_DIR)/channels.tcl
export TAPCELL_TCL = $(CFE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(CFE_FLOW_DIR)/pdn.tcl

# placement
export MACRO_PLACE_HALO = 6 6
# Cells fill about a seventh of the rows. At 0.40 global routing ends without
# overflow; at 0.45 and 0.50 a few edges beside the bus registers and the
# record unit stayed a track short.
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_KEEP_OVERFLOW = 0
export PIX_SCAN_CHAINS = 7
export FAB_SCAN_CHAINS = 1
export SYNC_STAGE_PATTERN = *stage_q*
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CFE_FLOW_DIR)/capture_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CFE_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(CFE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PRE_RESIZE_TCL = $(CFE_FLOW_DIR)/spare_cells.tcl
# spare clusters within these reaches of every register, signal pin and row
# point; the plan keeps the margins under them for the clusters' offsets and,
# on registers, for the moves of repair and detailed placement after the plan
# (up to 16.2 um in release 1.6's first build)
export SPARE_REGISTER_REACH = 150
export SPARE_PIN_REACH = 200
export SPARE_ROW_REACH = 300
export SPARE_PLAN_MARGIN = 5
export SPARE_REGISTER_MARGIN = 15
export PRE_DETAIL_PLACE_TCL = $(CFE_FLOW_DIR)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(CFE_FLOW_DIR)/placed_report.tcl
export BIN_REGISTER_PATTERN = *u_cooc_c*count_q*

# repair
# The flow's wire estimate reads below sign-off's extraction, so slew is
# repaired 40% under its limit.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# clock tree
# 0.26 ns of slew at ss aims the registers' clock pins at about 135 ps at tt,
# under the 150 ps limit with room for a later change's clock loads
# (release 1.2 built to 0.28 ns and came to 143.9 ps).
# Unbounded, the tree builder delays the whole tree to its latest gated
# branch, and the insertion then ranged from 2.3 to 3.4 ns between
# placements; a 0.3 ns skew bound held it near 2.9 ns on each. The tree is
# built on estimates from the slow corner's extraction rules.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_sink_slew 0.26 -max_skew 0.3 -clone_clock_gates
export PRE_CTS_TCL = $(CTS_HOOK_TCL)
export CTS_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export CLOCK_SLEW_AIM = 0.30
export CLOCK_SINK_SLEW_AIM = 0.22
export CLOCK_TRUNK_SPLIT = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CFE_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export CLOCK_TRUNK_NETS_TCL ?= $(CFE_FLOW_DIR)/clock_trunk_nets.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CFE_FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(CFE_FLOW_DIR)/antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(CFE_FLOW_DIR)/detail_route_setup.tcl
export POST_DETAIL_ROUTE_TCL = $(CFE_FLOW_DIR)/clock_balance_route.tcl
export EXTRACT_VIA_OHMS = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
export EXTRACT_SLOW_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# The balance after routing moves a register only to a leaf buffer within
# reach and at least the margin earlier than the latest sink, and keeps the
# worst setup and hold slack at ss above the floors or where they stood.
export CLOCK_BALANCE_REACH = 80
export CLOCK_BALANCE_MARGIN = 0.02
export CLOCK_BALANCE_BAND = 0.03
export CLOCK_BALANCE_TRIALS = 2000
export CLOCK_BALANCE_SETUP_FLOOR = 0.3
export CLOCK_BALANCE_HOLD_FLOOR = 0.1
export CLOCK_BALANCE_SLEW = 0.22
export USE_FILL = 1
