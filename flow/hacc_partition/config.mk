export DESIGN_NAME = hacc_partition
export DESIGN_NICKNAME = hacc_partition
export PLATFORM = ihp-sg13g2

HACC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export HACC_SCRIPTS := $(HACC_ROOT)/flow/scripts
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_BANK := RM_IHPSG13_1P_512x64_c2_bm_bist

# INPUTS
# The test pins stay free in the flow, so that shift paths are repaired for hold as well.
export SDC_FILE = $(HACC_ROOT)/constraints/hacc_partition.func.sdc
export FLOW_FREE_TEST_PINS = 1
export HACC_MODE_SDC_FILES = $(HACC_ROOT)/constraints/hacc_partition.func.sdc \
                             $(HACC_ROOT)/constraints/hacc_partition.shift.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_BANK).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_BANK).gds

# CORNERS
# The macros have no m40C view, so the fast corner takes their m55C Liberty.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_BANK)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_BANK)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_BANK)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# Core of 1:1.5 at 53% of cells and macros (760,674 um2 after placement, with scan flops):
# outline.py --area 760674 --aspect 1.5. The banks are centred, which leaves side gaps of 97 um for
# the vertical buses.
export DIE_AREA = 0 0 983.04 1477.98
export CORE_AREA = 2.40 3.78 980.64 1474.20
export HACC_PIN_CHANNEL = 40.0
export HACC_BANK_MASTER = $(SRAM_BANK)
# Banks from the south: A lo, B lo, A hi, B hi. Each pattern picks one instance by name.
export HACC_BANK_ORDER = *u_a_lo* *u_b_lo* *u_a_hi* *u_b_hi*
export HACC_MACRO_HALO = 2.0
# The banks' NWell reaches their edge, so B lo and A hi, which face each other, keep at least the
# 1.8 um of PWell that rule NW.b1 asks between NWells of different nets. Sign-off keeps a kit
# macro's NWell without its taps and so sees the two banks' wells as different nets.
export HACC_BANK_SPACE = 1.8
export MACRO_PLACEMENT_TCL = $(HACC_SCRIPTS)/partition_macros.tcl
export TAPCELL_TCL = $(HACC_SCRIPTS)/keepout.tcl
export POST_FLOORPLAN_TCL = $(HACC_SCRIPTS)/partition_floorplan.tcl
export PDN_TCL = $(HACC_SCRIPTS)/partition_pdn.tcl
export MAKE_TRACKS = $(HACC_SCRIPTS)/tracks.tcl

# PINS
export HACC_PIN_LAYER = Metal4
export HACC_PIN_PITCH = 2.40

# SPARE CELLS
# Fixed before global placement on a staggered grid of 135 um, which puts a group within 150 um of
# every cell with room for the steps to the nearest free rows.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HACC_SCRIPTS)/spare_cells.tcl
export HACC_SPARE_PITCH = 135
export HACC_SPARE_REACH = 150
# A spare clock gate for about six groups, so that no spare flop is clocked in functional mode. With a
# dozen, a gate's own tree spanned 600 um and its flops came up to 1.2 ns after the partition's mean.
export HACC_SPARE_GATE_GROUPS = 6
# The spare gates take the root gate's net, one clock gate deep. On a unit's gated branch, which idles
# with the block, their flops came 0.6 to 1.1 ns after the mean even at the branch's root.
export HACC_SPARE_GATE_DEPTH = 1

# SCAN
# The spare flops join their neighbours' clocks first, so the chains take them too.
export HACC_SCAN_CHAINS = clk:0 clk:1
export POST_GLOBAL_PLACE_TCL = $(HACC_SCRIPTS)/partition_global_place.tcl
export HACC_SCAN_PORT_BUFFER = sg13g2_buf_1

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# CLOCK TREE
# Liberty's fanout limit of 8 also binds the tree.
export CTS_CLUSTER_SIZE = 8
# The tree builder keeps its cells at least 151 um apart whatever is asked. At 400 um the tree took
# 404 buffers in place of 618 at the same latency.
export CTS_BUF_DISTANCE = 400
# An inverter tree: of the trees the builder chose for itself, its inverter trees came out earliest and
# took the least power (51.09 against 51.68 mW a partition). CTS_ARGS repeats the settings above.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HACC_SCRIPTS)/spare_gates_cut.tcl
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

# DECAP
# About a quarter of the free sites, at an estimated 10 fF/um2 of gate area (28 fF for decap_8), before
# detailed routing so that the router sees their Metal1.
export PRE_DETAIL_ROUTE_TCL = $(HACC_SCRIPTS)/partition_decap.tcl
export HACC_DECAP_CELLS = sg13g2_decap_8 28 sg13g2_decap_4 14
export HACC_DECAP_TARGET = 350000

# FINISHING
# The decap is placed before routing, so the fill after routing is plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
