# equivalence of each level's last layout netlist with its RTL
# A second synthesis of the same sources writes the inner stages that guide
# the search; the hints are not believed, so a mismatch costs only time.
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
EQUIV_EXE    ?= eqcheck
EQUIV_ROOT    = $(shell mkdir -p build/equiv && realpath build/equiv)
EQUIV_WALL   ?= 900
EQUIV_STAGES := 3_place 4_cts 5_route 6_final

# $(call equiv_level,PREFIX,DESIGN,SOURCES,LIBS,BOXES,RELINK,SDC)
# LIBS are the cells of both designs, the macros' and the boxes' views last.
# RELINK pairs a chain pin with the port that drives it in the RTL.
define equiv_level
$(1)_EQUIV = $$(EQUIV_ROOT)/$(2)
$(1)_EQUIV_ODB = $$(lastword $$(wildcard $$(addprefix $$($(1)_RESULTS)/,$$(addsuffix .odb,$$(EQUIV_STAGES)))))

.PHONY: $(1)-equiv
$(1)-equiv:
	@test -n "$$($(1)_EQUIV_ODB)" || { echo "no placed database for $(2)" >&2; exit 1; }
	rm -rf $$($(1)_EQUIV)
	mkdir -p $$($(1)_EQUIV)/in
	EQUIV_ODB=$$(abspath $$($(1)_EQUIV_ODB)) EQUIV_NETLIST=$$($(1)_EQUIV)/in/net.v \
	EQUIV_NETLIST_FULL=$$($(1)_EQUIV)/in/net_scan.v EQUIV_SCAN_RELINK='$(6)' \
	$$(LAYOUT_EXE) -exit tools/equiv_netlist.tcl > $$($(1)_EQUIV)/netlist.log 2>&1 || { tail -20 $$($(1)_EQUIV)/netlist.log; exit 1; }
	sed 's/^synthesize .*/& -stages $$$$env(SYNTH_STAGES)/' tools/synth.tcl > $$($(1)_EQUIV)/synth.tcl
	SYNTH_TOP=$(2) SYNTH_SOURCES='$$(abspath $(3))' SYNTH_LIBS='$(4)' SYNTH_SDC=$$(abspath $(7)) \
	SYNTH_SDC_DIR=$$(SIGNOFF_HELPERS) SYNTH_NETLIST=$$($(1)_EQUIV)/synth/$(2).v SYNTH_REPORTS=$$($(1)_EQUIV)/synth \
	SYNTH_THREADS=$$(THREADS) SYNTH_DONT_USE='$$(SYNTH_DONT_USE)' SYNTH_STAGES=$$($(1)_EQUIV)/in/stages \
	$$(SYNTH_EXE) $$($(1)_EQUIV)/synth.tcl > $$($(1)_EQUIV)/synth.log 2>&1 || { tail -20 $$($(1)_EQUIV)/synth.log; exit 1; }
	@cmp -s $$($(1)_EQUIV)/synth/$(2).v $$($(1)_RESULTS)/1_2_yosys.v && echo "stages from a synthesis equal to the flow's" \
		|| echo "stages from a synthesis that differs from the flow's; they only guide the search"
	$$(SYNTH_EXE) ref --top $(2) $$(addprefix --lib ,$(4)) $$(addprefix --blackbox ,$(5)) --remove-port scan_out \
		--threads $$(THREADS) -o $$($(1)_EQUIV)/in/ref.v --findings $$($(1)_EQUIV)/in/ref.findings $(3) \
		> $$($(1)_EQUIV)/ref.log 2>&1 || { tail -20 $$($(1)_EQUIV)/ref.log; exit 1; }
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $$($(1)_EQUIV)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $(4)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$$$golden_x"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $$(THREADS)"; \
	   echo "budget_wall_s: $$(EQUIV_WALL)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $$($(1)_EQUIV)/job.yaml
	@echo "$(2): $$(notdir $$($(1)_EQUIV_ODB)) against the RTL in $$($(1)_EQUIV)"
	cd $$($(1)_EQUIV) && { time $$(EQUIV_EXE) --config job.yaml > run.log 2>&1; } 2> time.log; \
		status=$$$$?; grep -E 'Verdict|diagnosis' run.log; grep real time.log; \
		echo "exit $$$$status"; exit $$$$status
endef

comma := ,
space := $(subst ,, )

$(eval $(call equiv_level,part,pst_partition,$(PART_SOURCES),$(SYNTH_CELL_LIBS) $(MACRO_LIBS),fakeregfile_128x64,,$(PART_SDC)))
$(eval $(call equiv_level,top,kaikoura_pst,$(TOP_SOURCES),$(SYNTH_CELL_LIBS) $(abspath $(PARTITION_VIEWS))/pst_partition_slow.lib,pst_partition,,$(TOP_SDC)))

.PHONY: equiv
equiv: part-equiv top-equiv

# a netlist with one AND gate turned into an OR must be refused
.PHONY: equiv-refuses
equiv-refuses: top-equiv
	rm -rf $(EQUIV_ROOT)/kaikoura_pst_refused
	mkdir -p $(EQUIV_ROOT)/kaikoura_pst_refused
	cp -r $(top_EQUIV)/in $(top_EQUIV)/job.yaml $(EQUIV_ROOT)/kaikoura_pst_refused/
	sed -i '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_ROOT)/kaikoura_pst_refused/in/net.v
	cd $(EQUIV_ROOT)/kaikoura_pst_refused && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; }; \
		grep Verdict run.log; test $$status -eq 1
