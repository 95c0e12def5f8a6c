export DESIGN_NAME = hacc
export DESIGN_NICKNAME = hacc
export PLATFORM = ihp-sg13g2

HACC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export HACC_SCRIPTS := $(HACC_ROOT)/flow/scripts
HACC_BUILD ?= $(HACC_ROOT)/build
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FRAME := RM_IHPSG13_1P_256x64_c2_bm_bist
MOTION := RM_IHPSG13_1P_64x64_c2_bm_bist
HACC_PARTITION_VIEWS ?= $(HACC_BUILD)/hacc_partition/views
HACC_MERGE_GDS ?= $(HACC_BUILD)/hacc/merge
PARTITION_VIEWS := $(HACC_PARTITION_VIEWS)

# INPUTS
# The test pins stay free in the flow, so that shift paths are repaired for hold as well.
export SDC_FILE = $(HACC_ROOT)/constraints/hacc.func.sdc
export FLOW_FREE_TEST_PINS = 1
export HACC_MODE_SDC_FILES = $(HACC_ROOT)/constraints/hacc.func.sdc $(HACC_ROOT)/constraints/hacc.shift.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(FRAME).lef $(SRAM_DIR)/lef/$(MOTION).lef \
                         $(PARTITION_VIEWS)/hacc_partition.lef
# The motion store and the partitions come as copies for the merge, without the cells that the
# files before them define.
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(FRAME).gds $(HACC_MERGE_GDS)/$(MOTION).gds \
                        $(HACC_MERGE_GDS)/hacc_partition.gds

# CORNERS
# The macros have no m40C view, so the fast corner takes their m55C Liberty. The partitions come as
# timing views of the routed partition, one for each corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(FRAME)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(MOTION)_slow_1p08V_125C.lib \
                        $(PARTITION_VIEWS)/hacc_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(FRAME)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(MOTION)_fast_1p32V_m55C.lib \
                        $(PARTITION_VIEWS)/hacc_partition_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# Core of 2:1 at 53% of cells and macros: four partitions, the four top macros and the top's own
# cells, 6,557,104 um2 after placement (outline.py --area 6557104 --aspect 0.5).
export DIE_AREA = 0 0 4979.52 2494.80
export CORE_AREA = 2.40 3.78 4977.12 2491.02
export HACC_PARTITION_MASTER = hacc_partition
export HACC_PARTITION_BOTTOM = 25.0
export HACC_PARTITION_CHANNEL = 30.0
# Top macros along the north edge, west to east; each pattern picks one instance by name.
export HACC_TOP_MACRO_ORDER = *motion_store* *frame0* *frame1* *frame2*
export HACC_TOP_MACRO_MASTERS = $(MOTION) $(FRAME)
export HACC_MACRO_HALO = 2.0
# The core grid's TopMetal1 straps (top_pdn.tcl), from the core's west edge. The top macros are
# placed so that no halo edge runs through one of them (top_macros.tcl).
export HACC_TOP_TM1_WIDTH = 6.0
export HACC_TOP_TM1_PITCH = 60.0
export HACC_TOP_TM1_OFFSET = 15.0
export MACRO_PLACEMENT_TCL = $(HACC_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL = $(HACC_SCRIPTS)/keepout.tcl
export POST_FLOORPLAN_TCL = $(HACC_SCRIPTS)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(HACC_SCRIPTS)/top_pins.tcl
export PDN_TCL = $(HACC_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(HACC_SCRIPTS)/supply_taps.tcl
export MAKE_TRACKS = $(HACC_SCRIPTS)/tracks.tcl

# PINS
export HACC_PIN_PITCH = 2.40

# SPARE CELLS
# Fixed before global placement on a staggered grid of 225 um, for a group within 250 um of every
# cell. The lowest two rows of the strip below the partitions are kept for the histogram port buffers.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HACC_SCRIPTS)/spare_cells.tcl
export HACC_SPARE_PITCH = 225
export HACC_SPARE_REACH = 250
export HACC_SPARE_KEEPOUT = 0 0 4979.52 11.34
export HACC_SPARE_CLOCK = root
# A spare clock gate for about a dozen groups, so that no spare flop is clocked in functional mode
export HACC_SPARE_GATE_GROUPS = 12

# SCAN
# Four core chains and one hclk chain; chains 5 to 12 are the partitions' own.
export HACC_SCAN_CHAINS = clk:0 clk:1 clk:2 clk:3 hclk:4
export POST_GLOBAL_PLACE_TCL = $(HACC_SCRIPTS)/top_global_place.tcl
export HACC_SCAN_PORT_BUFFER = sg13g2_buf_1

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# RESET AND PORTS
# After global placement the cells on rst_n are moved to its pin, and lost port buffers are put back.
export HACC_RESET_PORT = rst_n
export HACC_CLOCK_PORTS = clk hclk
export HACC_PORT_BUFFER = sg13g2_buf_1
# The intensity inputs' buffers too: left beside their loads, they stood up to 1,713 um from their pins on
# the south edge, the pins carried up to 0.349 pF of port wire, and the top's models missed sign-off's
# port slacks by up to 0.095 ns there (run top-cg3; at their pins, run top-int1).
export HACC_NEAR_PIN_PORTS = scan_en test_mode scan_in* scan_out* intensity_data*

# CLOCK TREE
# Liberty's fanout limit of 8 also binds the tree.
export CTS_CLUSTER_SIZE = 8
# The tree builder keeps its cells at least 151 um apart whatever is asked. Across this die, cells
# up to 600 um apart gave the top's registers a mean latency of 3.0 ns at the slow corner, against
# 4.4 ns at the default distance. With the spare flops behind their gates, 1,000 um gave rst_n
# recovery +0.204 ns against -0.004 ns at 600 um (runs top-d1000s and top-bal).
export CTS_BUF_DISTANCE = 1000
# Unbounded, the tree builder spends 2.9 ns of skew on timing, which also makes the tree later; the
# bound keeps the top's registers and the partitions' insides together. Drive 1 and 4 buffers in the
# trunk cost about 0.19 ns a stage across the die, which the rst_n budget at the slow corner can't
# carry, so the tree takes buf_8 and buf_16 only. CTS_ARGS takes the place of the two settings above,
# which it repeats.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.15 -buf_list {sg13g2_buf_8 sg13g2_buf_16}
# The partitions' clk pins are delayed after the tree to the top's mean latency, less the views'
# insertion delay, by up to 8 clock buffers each (a step of about 0.1 ns at the slow corner).
export HACC_PARTITION_LATENCY_CELL = sg13g2_buf_8
export HACC_PARTITION_LATENCY_STEP = 0.1
export HACC_PARTITION_LATENCY_BUFFERS = 8
export SKIP_CTS_REPAIR_TIMING = 1
# The top's spare gates stay in the tree builder's view, balanced with the rest. Taken out, as in the
# partitions, the top's registers came out at a mean of 3.86 ns at slow against 3.19 ns, and rst_n
# recovery missed by 0.508 ns against 0.004 ns (runs top-g8 and top-bal).
# A spare gate that moves up its source's tree aims this much (ns) before the mean, for its longer tree
export HACC_SPARE_GATE_MARGIN = 0.25
export POST_CTS_TCL = $(HACC_SCRIPTS)/post_cts.tcl
export HACC_FLOW_SDC = $(SDC_FILE)

# REPAIR
# Hold into the SRAM inputs is larger at slow than at fast, so the margin is kept at both corners.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
# Hold uncertainty at the SRAM clock pins in the flow: the clock's 0.05 ns and 0.15 ns for the
# estimates, which see the SRAMs' write data later than extraction does.
export HACC_SRAM_HOLD_UNCERTAINTY = 0.20
# Sign-off extracts about a tenth more capacitance than the flow estimates, which put three SRAM
# outputs over their 64 fF limit, so the repairs keep a fifth in hand.
export CAP_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(HACC_SCRIPTS)/layer_adjust.tcl
# Diodes beside the partitions' inputs and the gates they drive, placed before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(HACC_SCRIPTS)/partition_diodes.tcl
export HACC_DIODE_CELL = sg13g2_antennanp
export HACC_DIODE_PIN = A
