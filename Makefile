SHELL := /bin/bash

# partition sources: packages first, the macro's simulation model left out
RTL_PACKAGES := $(wildcard rtl/*_pkg.sv)
PART_SOURCES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES) rtl/fakeregfile_128x64.sv,$(wildcard rtl/*.sv))
PART_SDC     ?= constraints/pst_partition.sdc
PART_LAYOUT_SDC ?= flow/pst_partition/layout.sdc
part_FLOORPLAN_HOOKS := $(addprefix flow/scripts/,partition_floorplan.tcl partition_pins.tcl partition_pdn.tcl scan_swap.tcl partition_rc.tcl)
part_PLACE_HOOKS     := $(addprefix flow/scripts/,partition_port_fence.tcl scan_stitch.tcl partition_place_repair.tcl port_buffers.tcl partition_rc.tcl)
part_CTS_HOOKS       := flow/scripts/macro_clock_detach.tcl flow/scripts/clock_gate_vt.tcl flow/scripts/partition_post_cts.tcl flow/scripts/tag_port_vt.tcl flow/scripts/partition_rc.tcl
part_ROUTE_HOOKS     := flow/scripts/partition_rc.tcl flow/scripts/partition_routed_prepare.tcl flow/scripts/tag_port_vt.tcl

.PHONY: all synth floorplan place cts grt route final views check-floorplan check-floorplan-refuses model ci clean
all: place

include tools/flow.mk
$(eval $(call flow_level,part,pst_partition,flow/pst_partition/config.mk,$(PART_SDC),$(PART_LAYOUT_SDC),$(PART_SOURCES)))
include tools/top.mk
include tools/ir.mk
include tools/equiv.mk
include tools/sim.mk
include tools/mutants_tb.mk
include scripts/checks.mk
include scripts/targets.mk
include scripts/flat.mk
include scripts/handoff.mk

synth: part-synth
floorplan: part-floorplan
place: part-place
cts: part-cts
grt: part-grt
route: part-route
final: part-final
views: part-views

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef '$(PLATFORM_DIR)/lef/*.lef' \
	--floorplan $(part_RESULTS)/2_floorplan.def --placed $(part_RESULTS)/3_place.def

check-floorplan: $(part_RESULTS)/2_floorplan.def $(part_RESULTS)/3_place.def
	$(FLOORPLAN_CHECK) --config flow/pst_partition/config.mk

# the check must refuse settings that break the floorplan rules
check-floorplan-refuses: $(part_RESULTS)/2_floorplan.def $(part_RESULTS)/3_place.def
	! $(FLOORPLAN_CHECK) --config tests/cases/floorplan_wrong_settings.mk > $(part_WORK)/reports/floorplan_refused.txt
	grep -q 'FAIL: MAX_ROUTING_LAYER is M7' $(part_WORK)/reports/floorplan_refused.txt
	grep -q "cells inside a macro's halo" $(part_WORK)/reports/floorplan_refused.txt

# the continuous-integration steps, one log each in build/ci
ci:
	bash scripts/ci.sh

# every level from the committed files to GDS, the sign-off command on each,
# and the project's own scripts on the results; every step runs, and the
# target fails if any of them failed
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 6
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) part-final part-views top-final || status=1; \
	signoff run signoff/pst_partition.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pst_partition || status=1; \
	signoff run signoff/kaikoura_pst.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/kaikoura_pst || status=1; \
	$(MAKE) ir-estimate ir-estimate-refuses signoff-taps signoff-taps-refuses || status=1; \
	$(MAKE) -k targets clock-targets flat scan-shift reset-x axi-reset-window equiv || status=1; \
	$(MAKE) top-taps TAP_STAGE=6_final || status=1; \
	exit $$status

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing" >&2; exit 1
endif

clean:
	rm -rf build/flow/pst_partition
