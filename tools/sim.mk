# simulation checks of the final netlists and of the RTL's reset
SIM_EXE   ?= poppy
SIM_ROOT  := build/sims
SIM_FLAGS  = --threads $(THREADS) --build-threads $(THREADS) --seed 1
SIM_TIME  := timeout 1800 /usr/bin/time -f '%e s, %M kB'

# the kit's models, with copies renamed for the L and SL cells
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS  := $(SIM_ROOT)/cells
$(SIM_CELLS)/stamp: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)
	@test -n "$^" || { echo "FAIL no cell models in $(KIT_MODELS)" >&2; exit 1; }
	rm -rf $(SIM_CELLS) && mkdir -p $(SIM_CELLS)
	for model in $^; do \
		name=$$(basename $$model .v); \
		cp $$model $(SIM_CELLS)/$$name.v; \
		for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SIM_CELLS)/$${name}_$$vt.v; done; \
	done
	touch $@
SIM_CELL_FILES = $(SIM_CELLS)/*.v

# scan shift on both levels' final netlists
SCAN_ROOT        := $(SIM_ROOT)/scan
SCAN_PART_ODB    ?= $(part_RESULTS)/6_final.odb
SCAN_TOP_NETLIST ?= $(top_RESULTS)/6_final.v
SCAN_SIM = $(SIM_TIME) $(SIM_EXE) sim $(SIM_FLAGS) -nospecify --timescale 1ns/1ps --top pst_scan_shift_tb \
	tb/pst_scan_shift_tb.sv rtl/fakeregfile_128x64.sv

# The database is not a prerequisite, so that this check never starts the
# layout flow; the netlist is written again whenever the database is newer.
$(SCAN_ROOT)/pst_partition.v: FORCE
	@test -f $(SCAN_PART_ODB) || { echo "FAIL no final database $(SCAN_PART_ODB)" >&2; exit 1; }
	@mkdir -p $(dir $@)
	@if [ ! $@ -nt $(SCAN_PART_ODB) ] || [ scripts/write_netlist.tcl -nt $@ ]; then \
		echo "writing $@ from $(SCAN_PART_ODB)"; \
		$(part_ORFS) run RUN_SCRIPT=$(abspath scripts/write_netlist.tcl) RUN_LOG_NAME_STEM=scan_netlist LOG_DIR=$(abspath $(SCAN_ROOT)) \
			NETLIST_ODB=$(abspath $(SCAN_PART_ODB)) NETLIST_FILE=$(abspath $@) > $(SCAN_ROOT)/netlist.log 2>&1 \
			|| { tail -20 $(SCAN_ROOT)/netlist.log; rm -f $@; exit 1; }; \
	fi
	@test -s $@ || { echo "FAIL no netlist written from $(SCAN_PART_ODB)" >&2; exit 1; }

$(SCAN_ROOT)/pst_partition.plusargs: $(SCAN_ROOT)/pst_partition.v scripts/scan_chains.py
	python3 scripts/scan_chains.py --top pst_partition --json $(SCAN_ROOT)/pst_partition.json --plusargs $@ $<

$(SCAN_ROOT)/kaikoura_pst.plusargs: $(SCAN_TOP_NETLIST) $(SCAN_ROOT)/pst_partition.v scripts/scan_chains.py
	python3 scripts/scan_chains.py --top kaikoura_pst --json $(SCAN_ROOT)/kaikoura_pst.json --plusargs $@ \
		$(SCAN_TOP_NETLIST) $(SCAN_ROOT)/pst_partition.v

.PHONY: scan-shift part-scan-shift top-scan-shift scan-shift-refuses
scan-shift: part-scan-shift top-scan-shift

part-scan-shift: $(SCAN_ROOT)/pst_partition.plusargs $(SIM_CELLS)/stamp
	$(SCAN_SIM) -f $< $(SCAN_ROOT)/pst_partition.v $(SIM_CELL_FILES) > $(SCAN_ROOT)/pst_partition.log 2>&1; \
		status=$$?; grep -E '^(chain|PASS)|FAIL|^[0-9.]+ s,' $(SCAN_ROOT)/pst_partition.log; test $$status -eq 0 && grep -q '^PASS' $(SCAN_ROOT)/pst_partition.log

top-scan-shift: $(SCAN_ROOT)/kaikoura_pst.plusargs $(SIM_CELLS)/stamp
	$(SCAN_SIM) -DSCAN_TOP -f $< $(SCAN_TOP_NETLIST) $(SCAN_ROOT)/pst_partition.v $(SIM_CELL_FILES) \
		> $(SCAN_ROOT)/kaikoura_pst.log 2>&1; \
		status=$$?; grep -E '^(chain|PASS)|FAIL|^[0-9.]+ s,' $(SCAN_ROOT)/kaikoura_pst.log; test $$status -eq 0 && grep -q '^PASS' $(SCAN_ROOT)/kaikoura_pst.log

# a scan flop whose shift enable is tied low must break the shift
scan-shift-refuses: $(SCAN_ROOT)/pst_partition.v $(SIM_CELLS)/stamp
	@mkdir -p $(SCAN_ROOT)/refused
	sed -f tests/cases/scan_enable_tied_low.sed $< > $(SCAN_ROOT)/refused/pst_partition.v
	! cmp -s $< $(SCAN_ROOT)/refused/pst_partition.v
	python3 scripts/scan_chains.py --top pst_partition --json $(SCAN_ROOT)/refused/pst_partition.json \
		--plusargs $(SCAN_ROOT)/refused/pst_partition.plusargs $(SCAN_ROOT)/refused/pst_partition.v
	! $(SCAN_SIM) -f $(SCAN_ROOT)/refused/pst_partition.plusargs $(SCAN_ROOT)/refused/pst_partition.v \
		$(SIM_CELL_FILES) > $(SCAN_ROOT)/refused/pst_partition.log 2>&1
	grep 'FAIL [0-9]* bits differ' $(SCAN_ROOT)/refused/pst_partition.log

# four-state reset of the RTL, from unknown registers and random macro rows
RESET_ROOT  := $(SIM_ROOT)/reset
RESET_BENCH := rtl/fakeregfile_128x64.sv tb/cells/asap7_cells.sv tb/pst_tb_regfile_fill.sv tb/pst_reset_x_tb.sv
RESET_SIM = $(SIM_TIME) $(SIM_EXE) sim $(SIM_FLAGS) --timescale 1ns/1ps --top pst_reset_x_tb

.PHONY: reset-x reset-x-refuses
reset-x:
	@mkdir -p $(RESET_ROOT)
	$(RESET_SIM) $(PART_SOURCES) $(RESET_BENCH) > $(RESET_ROOT)/reset_x.log 2>&1; \
		status=$$?; grep -E '^cycle|^[0-9]+ samples|PASS|FAIL|^[0-9.]+ s,' $(RESET_ROOT)/reset_x.log; \
		test $$status -eq 0 && grep -q '^PASS' $(RESET_ROOT)/reset_x.log

# the deadline miss without its reset must leave pf_miss unknown
RESET_REFUSED := $(RESET_ROOT)/refused
reset-x-refuses:
	rm -rf $(RESET_REFUSED) && mkdir -p $(RESET_REFUSED)
	cp -r rtl $(RESET_REFUSED)/
	patch -p1 -d $(RESET_REFUSED) < tests/cases/reset_miss_removed.patch
	! $(RESET_SIM) $(addprefix $(RESET_REFUSED)/,$(PART_SOURCES)) $(RESET_BENCH) > $(RESET_REFUSED)/reset_x.log 2>&1
	grep -m 3 -E '^cycle [0-9]+ .*: pf_miss is' $(RESET_REFUSED)/reset_x.log
	grep 'FAIL [0-9]* unknown output samples after reset' $(RESET_REFUSED)/reset_x.log
