# top level: the spine, with the partition as a black box by its views
TOP_SOURCES ?= $(RTL_PACKAGES) $(addprefix rtl/,pst_clock_gate.sv pst_sync.sv pst_reset_sync.sv \
	pst_clock_divider.sv pst_phase_timer.sv pst_deadline_timer.sv pst_sequencer.sv pst_axi_regs.sv \
	pst_spine.sv kaikoura_pst.sv)
TOP_SDC         ?= constraints/kaikoura_pst.sdc
TOP_LAYOUT_SDC  ?= flow/kaikoura_pst/layout.sdc
PARTITION_VIEWS ?= build/flow/pst_partition/views
top_FLOORPLAN_HOOKS := $(addprefix flow/scripts/,top_floorplan.tcl top_pins.tcl top_pdn.tcl scan_swap.tcl top_rc.tcl)
top_PLACE_HOOKS     := $(addprefix flow/scripts/,top_scan_stitch.tcl top_place_repair.tcl top_rc.tcl)
top_CTS_HOOKS       := flow/scripts/top_rc.tcl
top_ROUTE_HOOKS     := flow/scripts/top_rc.tcl

$(eval $(call flow_level,top,kaikoura_pst,flow/kaikoura_pst/config.mk,$(TOP_SDC),$(TOP_LAYOUT_SDC),$(TOP_SOURCES)))

# the partition's slow view stands in for its RTL in synthesis
PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/,pst_partition.lef pst_partition_slow.lib pst_partition_fast.lib)
$(top_STAMPS)/synth: MACRO_LIBS = $(abspath $(PARTITION_VIEWS))/pst_partition_slow.lib
$(top_RESULTS)/1_2_yosys.v: MACRO_LIBS = $(abspath $(PARTITION_VIEWS))/pst_partition_slow.lib
$(top_RESULTS)/1_2_yosys.v: $(PARTITION_VIEWS)/pst_partition_slow.lib
$(top_RESULTS)/2_floorplan.odb: $(PARTITION_VIEW_FILES)
top_ORFS += PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS))

.PHONY: top-ci top-early
top-ci: top-place

top-early: $(top_RESULTS)/3_place.def
	signoff run signoff/kaikoura_pst.toml --early $<
