# oam_group flow settings

export DESIGN_NAME = oam_group
export DESIGN_NICKNAME = oam_group
export PLATFORM = asap7
BLOCK_DIR = $(PROJECT_DIR)/flow/oam_group

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The platform's default corner is the fast one, so synthesis is pointed at the slow libraries.
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/oam_group.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = fakeregfile_128x64
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(PROJECT_DIR)/scripts/scan_swap.tcl

# Floorplan
# The core is sized from the synthesis at PATHS = 64 for 52% starting utilization. After the scan swap the
# floorplan holds 6,541.5 um2 of instances, the four SRAMs (4 x 8.36 x 33.6 = 1,123.6 um2) included, so the
# core needs 12,580 um2, 112.2 um square (2,078 sites by 415 rows, 52.0%). The die adds 1.08 um on each side
# for the pins.
export DIE_AREA = 0 0 114.372 114.21
export CORE_AREA = 1.08 1.08 113.292 113.13
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
# The spare cell groups are made once the power grid and the tap cells stand, and are FIRM before the design's
# own cells are placed.
export POST_PDN_TCL = $(BLOCK_DIR)/spares.tcl
# Eight columns over the 112.2 um core stand 14.0 um apart, the plan's reach.
export SPARE_COLUMNS = 8
export MAX_ROUTING_LAYER = M6

# Placement
# Global placement starts at 52% of the free area. A target of 0.62 packed the datapath at 60 to 77% between
# x = 10 and 95 um and left the east strip empty, and detailed routing failed to converge there (run 004). A
# target just above the utilization spreads the cells over the whole core.
export PLACE_DENSITY = 0.57
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/lib/place_repair.tcl
# Slews that met 120 ps on global-route estimates came out up to 242 ps once extracted, on long scan-enable
# nets (run 006), and still 176 ps on a 22-load net with a 20% margin (run 007). Every repair of the design
# aims 45% below the limit.
export SLEW_MARGIN = 45
# Setup repair aims 10 ps above zero, since one endpoint that met on global-route estimates missed by 4.9 ps
# once extracted (run 008).
export SETUP_SLACK_MARGIN = 10

# Clock
# clock.tcl builds the whole tree, so the tree builder is handed only the clock pin's own net, which then drives
# the single buffer beside the pin and is skipped. The stock tree repair is skipped, because timing repair must
# see the port budgets taken against the built tree.
export CTS_ARGS = -clk_nets clk
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
# The SDC's 10 ps of hold uncertainty is the specification's. The 10 ps margin on top covers the gap between
# hold inside the block and hold in flat timing across the hierarchy (about 5 ps), and the gap between the
# flow's estimates after global routing and extracted parasitics (5.4 ps on the worst endpoint of run 006).
export HOLD_SLACK_MARGIN = 10
export BLOCK_SDC = $(PROJECT_DIR)/constraints/oam_group.sdc
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lib/post_cts.tcl

# Routing
# Signals route on M2 to M6 and leave M1 to the cells' pins and rails. Clock nets keep to M5 and M6.
export MIN_ROUTING_LAYER = M2


# ECO
# The last setup and hold misses of the routed block are repaired by swapping cells between the R, L and SL
# flavours, which share every pin and outline, so no wire changes. Repairs aim 5 ps above zero.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
