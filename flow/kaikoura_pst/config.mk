export DESIGN_NAME     = kaikoura_pst
export DESIGN_NICKNAME = kaikoura_pst
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(RESULTS_DIR)/1_2_yosys.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export TOP_CONSTRAINTS      = $(PROJECT_ROOT)/constraints/kaikoura_pst.sdc
export SDC_FILE            ?= $(PROJECT_ROOT)/flow/kaikoura_pst/layout.sdc
export TOP_SDC              = $(PROJECT_ROOT)/flow/kaikoura_pst/layout.sdc

# libraries
# The partition enters as its abstract, one timing view a corner.
PARTITION_VIEWS    ?= $(PROJECT_ROOT)/build/flow/pst_partition/views
export PARTITION_LEF      ?= $(PARTITION_VIEWS)/pst_partition.lef
export PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/pst_partition_slow.lib
export PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/pst_partition_fast.lib
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_LIB_SLOW)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PARTITION_LIB_FAST)
export GDS_ALLOW_EMPTY = fake.*
PARTITION_GDS      ?= $(PROJECT_ROOT)/build/flow/pst_partition/results/asap7/pst_partition/base/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)

export NUM_CORES = 4
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_rc.tcl

# floorplan
# The die is set by the footprint script from the partition's size; the
# utilization given here only seeds the first, discarded outline.
export CORE_UTILIZATION  = 30
export CORE_ASPECT_RATIO = 2.5
export CORE_MARGIN       = 1.08
export TOP_EDGE_STRIP    = 15
export TOP_CHANNEL       = 10.8
export TOP_SPINE         = 20
export TOP_END_MARGIN    = 20
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export FOOTPRINT_TCL     = $(FLOW_SCRIPTS)/top_floorplan.tcl
export IO_CONSTRAINTS    = $(FLOW_SCRIPTS)/top_pins.tcl
export PDN_TCL           = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
# The slices and the spine's hop registers are placed in regions of their
# own, found by name.
export PLACE_DENSITY_LB_ADDON = 0.10
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/top_regions.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/top_port_registers.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/top_place_repair.tcl

# clock tree
# The partition's mean register arrival behind its clock pin at SS, in ps,
# on its routed database: the spine's registers are set this far
# behind the taps, so that the top's port budgets and the partition's count
# from the same mean.
export TOP_PARTITION_INSERTION = 213
export HTREE_TRUNK_CELL        = BUFx16f_ASAP7_75t_SL
export HTREE_TAP_CELL          = BUFx12f_ASAP7_75t_SL
export HTREE_FEED_SPACING      = 210
export HTREE_FEED_OFFSET       = 4
export HTREE_SINK_SLEW         = 50
export HTREE_DELAY_CELL        = BUFx4_ASAP7_75t_SL
export HTREE_STRIP_SPACING     = 100
# the strips' delays come in smaller steps than the spine's
export TOP_STRIP_DELAY_CELL    = BUFx2_ASAP7_75t_SL
# The strips' early leaf takes the registers of the update slice's two
# entries, which capture the die pins; every other slice register is on
# the late leaf, which launches the tag-pipe outputs and comes this many ps
# after the early one at the fast corner. Both stand about half of it from
# the strips' mean. Sign-off holds every port register within 5% of the
# period (35.7 ps) of the mean at every corner, which binds at SS, where
# the offset is about 1.6 times that at FF.
export TOP_EARLY_LEAF          = upd_capture_ upd_held_
export TOP_STRIP_LEAF_OFFSET   = 22
export TOP_STRIP_LEAD          = 20
# padding ahead of fanouts: the cell, its delay at FF and SS in ps, and
# the setup slack that the padded legs keep
export TOP_PAD_CELL            = BUFx2_ASAP7_75t_SL
export TOP_PAD_CELL_FAST       = 11
export TOP_PAD_CELL_SLOW       = 19
export TOP_PAD_SETUP_KEEP      = 10
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/htree.tcl
# The trunks, the spine's tree and its clock gates are built in SLVT, as in
# the partition, to keep insertion and its on-chip variation down.
export CTS_BUF_LIST            = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/top_post_cts.tcl
export HOLD_SLACK_MARGIN       = 3
export SETUP_SLACK_MARGIN      = 0

# routing
# Hold and setup are repaired again on the routed, extracted layout, where
# the flow now reads them as sign-off does, so the margin after the tree
# stays small. The repair after global routing is left out: on the route's
# estimates it padded 4,300 slice inputs that the tree's repair had left
# within 3 ps.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_FILLCELL_TCL    = $(FLOW_SCRIPTS)/top_routed_repair.tcl
export ROUTED_REPAIR_TCL   = $(PROJECT_ROOT)/tools/routed_repair.tcl
export ROUTED_REPAIR_SDC   = $(PROJECT_ROOT)/flow/kaikoura_pst/layout.sdc
export ROUTED_HOLD_MARGIN  = 2
export ROUTED_SETUP_MARGIN = 2
# After that repair, the flow repairs again on the parasitics of the open
# extractor that sign-off runs, which read the H-tree's north half slower
# than the router's own extraction (flow/scripts/routed_eco.tcl). A round's
# setup repair can speed a shared part of a ready cone and shorten the hold
# of a leg that only the next round pads, so the rounds go on while they
# change something, up to five.
export ROUTED_ECO_ROUNDS       = 5
export ROUTED_ECO_TCL          = $(FLOW_SCRIPTS)/routed_eco.tcl
export ROUTED_ECO_EXTRACT_TCL  = $(FLOW_SCRIPTS)/extract_routed.tcl
export ROUTED_ECO_EXTRACTOR   ?= openroad
export ROUTED_ECO_HOLD_MARGIN  = 2
export ROUTED_ECO_SETUP_MARGIN = 1
# The threshold steps after the rounds read setup and hold on the same
# parasitics as sign-off, within about half a picosecond (0.0 against +0.05
# ps of hold at FF in run 078; +0.3 against -0.3 ps of setup at SS on a
# tp_flush_ready leg whose register the output step had raised), so a swap
# keeps a picosecond of setup on its path.
export ROUTED_ECO_VT_SETUP_KEEP = 1
# Flat timing reads the tag-pipe outputs' hold at FF about 55 ps later than
# the top's constraints do (make flat at d935f97: 54.6 ps in func and 55.9 ps
# in shift on tp_flush_data), so those outputs take higher thresholds until
# their hold at the top reaches 58 ps, 2 ps beyond the later reference (an
# aim of 60 ps left flat hold 0.6 ps lower, since more of the strips'
# registers changed and moved their leaves' arrivals; runs/047).
export ROUTED_ECO_OUTPUT_HOLD_AIM   = 58
export ROUTED_ECO_OUTPUT_HOLD_PORTS = tp_*
# The outputs whose registers can't take a higher threshold then take larger
# port buffers, which move no clock leaf. The later reference read up to
# 60.3 ps at FF on the rebuilt top of 6726a00 (tp_flush_data[831], 58.0 ps
# at the top and -2.3 ps flat), so this step aims 2 ps beyond it.
export ROUTED_ECO_OUTPUT_SIZE_AIM   = 62
# Flat timing reads the die inputs' setup at SS about 37 ps (tag-pipe
# inputs) and 44 ps (core_flush_ack) below the top's constraints (make flat
# at 2c8adf8: tp_upd_data[632] +0.5 ps at the top, -36.2 ps flat;
# core_flush_ack[31] +8.6 and -35.8 ps), so the ends reached from them take
# lower thresholds up to these aims, as far as their hold at FF stays at the
# floor: the floor stands above the hold margin, since the flow's own check
# reads these legs' hold up to 7 ps lower than the open extractor does.
export ROUTED_ECO_INPUT_SETUP_AIMS  = tp_* 4 core_flush_ack* 11
export ROUTED_ECO_INPUT_HOLD_FLOOR  = 8
# The ends short of this hold at FF on the router's own extraction, which
# the flow's check times, take higher thresholds as the last step.
export ROUTED_ECO_CHECK_HOLD_AIM    = 0.5
# On these parasitics the flow reads the padded legs' setup within about
# 1 ps of sign-off, so a padded leg keeps less setup than at the tree stage.
# The tree stage's chains add levels, so the padding goes deeper.
export ROUTED_ECO_PAD_SETUP_KEEP = 4
export ROUTED_ECO_PAD_DEPTH      = 8
