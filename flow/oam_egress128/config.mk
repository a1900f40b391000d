# oam_egress128 flow settings

export DESIGN_NAME = oam_egress128
export DESIGN_NICKNAME = oam_egress128
export PLATFORM = asap7
BLOCK_DIR = $(PROJECT_DIR)/flow/oam_egress

# Libraries
# The top shares the scripts of oam_egress. The partitions enter as hardened blocks through the LEF and Liberty
# views of the placed oam_group128. Their Liberty is read only by the timing corners, because synthesis would put
# its cell in place of the RTL module and then fail on the module's parameters. The scripts find the partitions
# by the master named here.
export PARTITION_MASTER = oam_group128
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/$(PARTITION_MASTER)/views
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/$(PARTITION_MASTER).lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/$(PARTITION_MASTER)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/$(PARTITION_MASTER)_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/$(PARTITION_MASTER)_typical.lib
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl
PARTITION_GDS ?= $(PROJECT_DIR)/build/$(PARTITION_MASTER)/final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The platform's default corner is the fast one, so synthesis is pointed at the slow libraries. The mapper would
# take the first period in the SDC, which is the shift clock's, so the core period is given here. The front end
# parses the partition's RTL in full although the partition is a black box, so the SRAM cell inside it is declared
# from the kit's Liberty.
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/oam_egress.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = $(PARTITION_MASTER)
# oam_egress instantiates the partition module that this macro names.
export VERILOG_DEFINES = -D OAM_GROUP_MODULE=$(PARTITION_MASTER)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth.tcl
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(BLOCK_DIR)/scan.tcl

# Floorplan
# The outline and the partition row are derived from the partition's LEF in floorplan.tcl. DIE_AREA and CORE_AREA
# only start the floorplan step, which floorplan.tcl then sizes again, and must hold the partition row.
export DIE_AREA = 0 0 1160 160
export CORE_AREA = 0 0 1160 160
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
# Rows stop 5 um beside each partition, so that the 10 um channels have no rows and stay plain, and 1.08 um above
# and below it, leaving the spine and the north strip their rows.
export MACRO_ROWS_HALO_X = 5.0
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(BLOCK_DIR)/ports.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
# The port buffers are placed in the floorplan. Timing-driven global placement is off, because its rebuffering
# aborts on this design (an out-of-range index in RequiredCmp::requiredsSave). Setup is repaired after the
# resizer instead.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/place_repair.tcl

# The resizer can drop a long net's buffers over a partition. The detailed placer may move them out to the
# nearest row, up to 65 um, a little over half a partition.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 240}

# Clock
# clock.tcl builds the trunk and hands the tree builder only the nets below its taps. The stock repair after the
# tree is skipped, because it would time the ports against the budgets of the ideal clock, and post_cts.tcl
# repairs after reading the constraints again.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
# Trunk repeaters and their greatest spacing in um (before a branch point), from make trunk-repeaters
export TRUNK_REPEATER ?= BUFx12f_ASAP7_75t_SL
export TRUNK_LONG_REPEATER ?= BUFx16f_ASAP7_75t_SL
export TRUNK_SPACING ?= 125
export TRUNK_LONG_SPACING ?= 120
export TRUNK_BRANCH_SPACING ?= 110
# Root fork repeater before the root, and the root repeaters east and west of it, in um
export TRUNK_ROOT_FORK ?= 50
export TRUNK_ROOT_EAST ?= 45
export TRUNK_ROOT_WEST ?= 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
# Signals route on M2 to M7 and only M7 crosses the partitions. The trunk nets drive only buffers, so the router
# keeps them on M6 and M7, while the leaf nets below the taps may use every signal layer.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export ROUTING_LAYER_ADJUSTMENT = 0.5
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# ECO
# The last setup and hold misses of the routed top are repaired by flavour swaps, as in the partition.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
