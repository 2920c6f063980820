export DESIGN_NAME     = pst_partition
export DESIGN_NICKNAME = pst_partition
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(RESULTS_DIR)/1_2_yosys.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export PARTITION_CONSTRAINTS = $(PROJECT_ROOT)/constraints/pst_partition.sdc
export SDC_FILE            ?= $(PROJECT_ROOT)/flow/pst_partition/layout.sdc
export PARTITION_SDC        = $(PROJECT_ROOT)/flow/pst_partition/layout.sdc

# libraries
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export MACRO_LEF       = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

export NUM_CORES = 4

# floorplan
# The outline is derived from the netlist by the footprint script; the
# utilization given here only seeds the first, discarded outline.
export CORE_UTILIZATION  = 62
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN       = 0
export PARTITION_UTILIZATION = 0.62
export PARTITION_ASPECT      = 1.5
# frozen at the first synthesis with the macro band (122.796 x 183.6 um die)
export PARTITION_CORE_WIDTH  = 120.636
export PARTITION_OUTER_STRIP = 16
export PARTITION_CHANNEL     = 18
export PARTITION_INNER_STRIP = 12
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 1
export FOOTPRINT_TCL     = $(FLOW_SCRIPTS)/partition_floorplan.tcl
export IO_CONSTRAINTS    = $(FLOW_SCRIPTS)/partition_pins.tcl
export PDN_TCL           = $(FLOW_SCRIPTS)/partition_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/partition_port_fence.tcl
export PORT_REGISTER_REACH    = 16
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/partition_place_repair.tcl

# clock tree

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/macro_clock_detach.tcl
# The clock tree and the clock gates are built in SLVT: a faster tree carries
# less on-chip variation into every port budget and into hold between taps.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/partition_post_cts.tcl
export HOLD_SLACK_MARGIN      = 5
export MACRO_CLOCK_ADVANCE    = 55
export MACRO_CLOCK_REACH      = 25
export CLOCK_BRANCH_REACH     = 60
export CLOCK_BRANCH_BUFFERS   = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export MACRO_CLOCK_CLEARANCE  = 3.2
export PARTITION_MARGIN       = 1.08
export SETUP_SLACK_MARGIN     = 0

# timing repair on the routed layout
export PRE_FILLCELL_TCL   = $(PROJECT_ROOT)/tools/routed_repair.tcl
export ROUTED_REPAIR_SDC  = $(PROJECT_ROOT)/flow/pst_partition/layout.sdc
export ROUTED_HOLD_MARGIN = 3
export ROUTED_REPAIR_PREPARE_TCL = $(FLOW_SCRIPTS)/partition_routed_prepare.tcl

# parasitics
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/partition_rc.tcl
