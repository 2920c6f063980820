# top level: the spine, with the partition as a black box by its views
TOP_SOURCES ?= $(RTL_PACKAGES) $(addprefix rtl/,pst_clock_gate.sv pst_sync.sv pst_reset_sync.sv \
	pst_clock_divider.sv pst_phase_timer.sv pst_deadline_timer.sv pst_sequencer.sv pst_axi_regs.sv \
	pst_spine.sv pst_flush_skid.sv pst_tag_stage.sv kaikoura_pst.sv)
TOP_SDC         ?= constraints/kaikoura_pst.sdc
TOP_LAYOUT_SDC  ?= flow/kaikoura_pst/layout.sdc
PARTITION_VIEWS ?= build/flow/pst_partition/views
top_FLOORPLAN_HOOKS := $(addprefix flow/scripts/,top_floorplan.tcl top_pins.tcl top_pdn.tcl scan_swap.tcl top_rc.tcl)
top_PLACE_HOOKS     := $(addprefix flow/scripts/,top_regions.tcl top_scan_stitch.tcl top_port_registers.tcl top_place_repair.tcl top_select_drivers.tcl port_buffers.tcl top_rc.tcl)
top_CTS_HOOKS       := $(addprefix flow/scripts/,htree.tcl clock_gate_vt.tcl top_post_cts.tcl top_padding.tcl tag_port_vt.tcl top_rc.tcl) tools/htree_routing.tcl
top_ROUTE_HOOKS     := $(addprefix flow/scripts/,top_rc.tcl top_routed_repair.tcl routed_eco.tcl top_padding.tcl extract_routed.tcl top_vt_pad.tcl)
# From the tree stage on, the top's repairs may also take the kit's hold
# cells (HB1xp67 to HB4xp67) at every threshold, which give more delay at FF
# for their area than BUFx2 chains; run 045 had allowed them in RVT after
# the tree alone, and run 046 at every threshold from the tree on.
top_TREE_DONT_USE   := $(LAYOUT_DONT_USE_BUT_HOLD)

$(eval $(call flow_level,top,kaikoura_pst,flow/kaikoura_pst/config.mk,$(TOP_SDC),$(TOP_LAYOUT_SDC),$(TOP_SOURCES)))

# the partition's slow view stands in for its RTL in synthesis
PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/,pst_partition.lef pst_partition_slow.lib pst_partition_fast.lib)
$(top_STAMPS)/synth: private MACRO_LIBS = $(abspath $(PARTITION_VIEWS))/pst_partition_slow.lib
$(top_RESULTS)/1_2_yosys.v: private MACRO_LIBS = $(abspath $(PARTITION_VIEWS))/pst_partition_slow.lib
$(top_RESULTS)/1_2_yosys.v: $(PARTITION_VIEWS)/pst_partition_slow.lib
$(top_RESULTS)/2_floorplan.odb: $(PARTITION_VIEW_FILES)
top_ORFS += PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS))

# tap arrivals and spread of the H-tree at both corners
TAP_STAGE ?= 4_cts
$(top_WORK)/reports/$(TAP_STAGE)_taps.rpt: $(top_RESULTS)/$(TAP_STAGE).odb flow/scripts/htree_report.tcl
	@mkdir -p $(dir $@)
	$(top_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/htree_report.tcl) RUN_LOG_NAME_STEM=$(TAP_STAGE)_taps \
		TAP_STAGE=$(TAP_STAGE) TAP_REPORT=$(abspath $@) > /dev/null
	@cat $@

.PHONY: top-taps
top-taps: $(top_WORK)/reports/$(TAP_STAGE)_taps.rpt
