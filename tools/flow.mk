FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_EXE   ?= /usr/local/bin/laypnr
SYNTH_EXE    ?= gatesyn
THREADS      := 4
SIGNOFF_HELPERS := /opt/signoff

# slow-corner cells for synthesis, LVT first; the macro's view last, because
# the first file sets the time unit
NLDM := $(PLATFORM_DIR)/lib/NLDM
SYNTH_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_220122.lib.gz)) $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(NLDM)/fakeregfile_128x64.lib

# DFFHQx4 and the negative-edge flops have no scan twin; clock gates and
# latches come only where the RTL instantiates them
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL* DFFASRHQN*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
# the same list without the kit's hold cells (HB1xp67 to HB4xp67), for a
# level whose hold repairs take them (PREFIX_TREE_DONT_USE, from the tree on):
# its xp pattern gives way to the kit's other xp cells, by their first letters
XP_BUT_HOLD := A*xp*_ASAP7* HAxp5_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
LAYOUT_DONT_USE_BUT_HOLD := $(patsubst *xp*_ASAP7*,$(XP_BUT_HOLD),$(LAYOUT_DONT_USE))

FORCE:
.PHONY: FORCE

# content stamp: rewritten only when the hashes of its inputs change
define content_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; printf '%s\n' '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; echo "inputs of $(notdir $1) changed"; fi
endef

# $(call flow_level,PREFIX,DESIGN,CONFIG,SDC,LAYOUT_SDC,SOURCES)
# SDC is the design's constraints; LAYOUT_SDC is what the layout reads.
# PREFIX_FLOORPLAN_HOOKS, _PLACE_HOOKS and _CTS_HOOKS list the scripts that
# each stage runs besides the stock flow.
define flow_level
$(1)_WORK    := build/flow/$(2)
$(1)_RESULTS := build/flow/$(2)/results/asap7/$(2)/base
$(1)_LOGS    := build/flow/$(2)/logs/asap7/$(2)/base
$(1)_STAMPS  := build/flow/$(2)/stamps
# cells that the repairs leave out: placement's, and from the tree stage on
# the level's own list if it sets one (PREFIX_TREE_DONT_USE)
$(1)_DONT_USE = $$(LAYOUT_DONT_USE)
$(1)_TREE_DONT_USE ?= $$(LAYOUT_DONT_USE)
$(1)_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(abspath $(3)) WORK_HOME=$$(abspath build/flow/$(2)) FLOW_VARIANT=base \
	OPENROAD_EXE=$$(LAYOUT_EXE) SDC_FILE=$$(abspath $(5)) \
	SYNTH_NETLIST_FILES=$$(abspath $$($(1)_RESULTS))/1_2_yosys.v \
	DONT_USE_CELLS='$$($(1)_DONT_USE)' \
	-o $$(abspath $$($(1)_RESULTS))/1_2_yosys.v -o $$(abspath $$($(1)_RESULTS))/1_2_yosys.sdc

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-views
$(1)-synth: $$($(1)_RESULTS)/1_2_yosys.v
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb $$($(1)_WORK)/reports/3_place_timing.rpt
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb $$($(1)_WORK)/reports/4_cts_timing.rpt
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_WORK)/reports/5_1_grt_timing.rpt
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.gds
$(1)-views: $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_WORK)/views/$(2)_$$(corner).lib) $$($(1)_WORK)/views/$(2).lef

$$($(1)_STAMPS)/synth: FORCE
	$$(call content_stamp,$$@,$(6) $(4) tools/synth.tcl,$$(SYNTH_CELL_LIBS) $$(MACRO_LIBS) $$(SYNTH_DONT_USE))
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_STAMPS)/synth
	@mkdir -p $$($(1)_WORK)/synth $$($(1)_RESULTS) $$($(1)_LOGS)
	SYNTH_TOP=$(2) SYNTH_SOURCES='$$(abspath $(6))' SYNTH_LIBS='$$(SYNTH_CELL_LIBS) $$(MACRO_LIBS)' \
	SYNTH_SDC=$$(abspath $(4)) SYNTH_SDC_DIR=$$(SIGNOFF_HELPERS) SYNTH_NETLIST=$$(abspath $$($(1)_WORK))/synth/$(2).v \
	SYNTH_REPORTS=$$(abspath $$($(1)_WORK))/synth SYNTH_THREADS=$$(THREADS) SYNTH_DONT_USE='$$(SYNTH_DONT_USE)' \
	$$(SYNTH_EXE) tools/synth.tcl > $$($(1)_LOGS)/1_synth_netlist.log 2>&1 || { tail -20 $$($(1)_LOGS)/1_synth_netlist.log; exit 1; }
	@grep 'FLOW-040' $$($(1)_LOGS)/1_synth_netlist.log
	cp $$($(1)_WORK)/synth/$(2).v $$@
	cp $(5) $$($(1)_RESULTS)/1_2_yosys.sdc

$$($(1)_STAMPS)/floorplan: $$($(1)_RESULTS)/1_2_yosys.v FORCE
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $(3) $(4) $$($(1)_FLOORPLAN_HOOKS),$$(LAYOUT_DONT_USE))
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan
	$$($(1)_ORFS) do-1_synth do-floorplan

$$($(1)_STAMPS)/place: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/2_floorplan.odb $(3) $(4) $$($(1)_PLACE_HOOKS),$$(LAYOUT_DONT_USE))
$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/place
	$$($(1)_ORFS) do-place

$$($(1)_WORK)/reports/%_timing.rpt: $$($(1)_RESULTS)/%.odb $(4) $(5) flow/scripts/report_timing.tcl
	@mkdir -p $$(dir $$@)
	$$($(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/scripts/report_timing.tcl) RUN_LOG_NAME_STEM=$$*_timing \
		TIMING_STAGE=$$* TIMING_SDC=$$(abspath $(5)) TIMING_REPORT=$$(abspath $$@) > /dev/null
	@grep -E '^(stage|wns|tns|worst)' $$@

$$($(1)_STAMPS)/cts: $$($(1)_RESULTS)/3_place.odb FORCE
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/3_place.odb $(3) $(4) $(5) $$($(1)_CTS_HOOKS),$$($(1)_TREE_DONT_USE))
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_STAMPS)/cts
	$$($(1)_ORFS) do-cts

$$($(1)_STAMPS)/grt: $$($(1)_RESULTS)/4_cts.odb FORCE
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/4_cts.odb $(3) $$($(1)_ROUTE_HOOKS),$$($(1)_TREE_DONT_USE))
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_STAMPS)/grt
	$$($(1)_ORFS) do-5_1_grt

$$($(1)_STAMPS)/route: $$($(1)_RESULTS)/5_1_grt.odb FORCE
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/5_1_grt.odb $(3) $$($(1)_ROUTE_HOOKS),$$($(1)_TREE_DONT_USE))
$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_STAMPS)/route
	$$($(1)_ORFS) do-5_2_route

# timing repair on the routed database, ahead of the fillers (PRE_FILLCELL_TCL)
$$($(1)_STAMPS)/routed_repair: $$($(1)_RESULTS)/5_2_route.odb FORCE
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/5_2_route.odb $(3) $(5) $$($(1)_ROUTE_HOOKS) tools/routed_repair.tcl,$$($(1)_TREE_DONT_USE))
$$($(1)_RESULTS)/5_route.odb: $$($(1)_STAMPS)/routed_repair
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_STAMPS)/final: $$($(1)_RESULTS)/5_route.odb FORCE
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/5_route.odb $(3) $$($(1)_ROUTE_HOOKS),)
$$($(1)_RESULTS)/6_final.odb: $$($(1)_STAMPS)/final
	$$($(1)_ORFS) do-finish
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_ORFS) do-gds
$$(addprefix $$($(1)_RESULTS)/,4_cts.odb 5_1_grt.odb 5_2_route.odb 5_route.odb 6_final.odb 6_final.gds): \
	private $(1)_DONT_USE = $$($(1)_TREE_DONT_USE)

# DEF copies of the databases for the floorplan check and the sign-off command
$$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb
	ODB_FILE=$$< DEF_FILE=$$@ $$(LAYOUT_EXE) -exit $$(FLOW_HOME)/scripts/write_def.tcl > $$($(1)_LOGS)/$$*_def.log 2>&1

# block views, one corner a session, from constraints without driving cells,
# taken from the latest stage with a built tree (VIEW_SOURCE overrides)
$(1)_VIEW_SOURCE = $$(or $$(VIEW_SOURCE),$$(lastword 4_cts $$(foreach stage,5_1_grt 6_final,$$(if $$(wildcard $$($(1)_RESULTS)/$$(stage).odb),$$(stage)))))
$$($(1)_STAMPS)/views: $$($(1)_RESULTS)/$$($(1)_VIEW_SOURCE).odb FORCE
	$$(call content_stamp,$$@,$$($(1)_RESULTS)/$$($(1)_VIEW_SOURCE).odb $(4) flow/scripts/write_views.tcl,$$($(1)_VIEW_SOURCE))
$$($(1)_WORK)/views/$(2)_%.lib: $$($(1)_STAMPS)/views
	@mkdir -p $$(dir $$@)
	$$($(1)_ORFS) run CORNERS=$$* RUN_SCRIPT=$$(abspath flow/scripts/write_views.tcl) RUN_LOG_NAME_STEM=views_$$* \
		VIEW_SOURCE=$$($(1)_VIEW_SOURCE) VIEW_SDC=$$(abspath $(4)) VIEW_DIR=$$(abspath $$($(1)_WORK))/views > /dev/null
$$($(1)_WORK)/views/$(2).lef: $$($(1)_WORK)/views/$(2)_slow.lib
endef

VIEW_CORNERS := slow typical fast
