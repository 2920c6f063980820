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
# layout flow; the netlist is written again when the database's content or
# the writer changes.
$(SCAN_ROOT)/stamps/netlist: FORCE
	@test -f $(SCAN_PART_ODB) || { echo "FAIL no final database $(SCAN_PART_ODB)" >&2; exit 1; }
	$(call content_stamp,$@,$(SCAN_PART_ODB) scripts/write_netlist.tcl,)
$(SCAN_ROOT)/pst_partition.v: $(SCAN_ROOT)/stamps/netlist
	@mkdir -p $(dir $@)
	$(part_ORFS) run RUN_SCRIPT=$(abspath scripts/write_netlist.tcl) RUN_LOG_NAME_STEM=scan_netlist LOG_DIR=$(abspath $(SCAN_ROOT)) \
		NETLIST_ODB=$(abspath $(SCAN_PART_ODB)) NETLIST_FILE=$(abspath $@) > $(SCAN_ROOT)/netlist.log 2>&1 \
		|| { tail -20 $(SCAN_ROOT)/netlist.log; rm -f $@; exit 1; }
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

# reset of the RTL, four-state from unknown registers and random macro rows
# A register that only a case statement reads is taken out of X by the
# case's default, so the bench also runs from random two-state starts, where
# such a register without its reset shows as a port that is not idle.
RESET_ROOT  := $(SIM_ROOT)/reset
RESET_BENCH := rtl/fakeregfile_128x64.sv tb/cells/asap7_cells.sv tb/pst_tb_regfile_fill.sv tb/pst_reset_x_tb.sv
RESET_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_SIM = $(SIM_TIME) $(SIM_EXE) sim $(SIM_FLAGS) --timescale 1ns/1ps --top pst_reset_x_tb
RESET_RANDOM = $(RESET_SIM) --two-state=random:$$seed --two-state-module kaikoura_pst +random_start

# $(call reset_runs,FOLDER,SOURCES): every run's status in FOLDER/status
define reset_runs
	@mkdir -p $(1)
	$(RESET_SIM) $(2) $(RESET_BENCH) > $(1)/four_state.log 2>&1; \
		echo "four_state $$? $$(grep -c '^PASS' $(1)/four_state.log)" > $(1)/status
	for seed in $(RESET_SEEDS); do \
		$(RESET_RANDOM) $(2) $(RESET_BENCH) > $(1)/random_$$seed.log 2>&1; \
		echo "random_$$seed $$? $$(grep -c '^PASS' $(1)/random_$$seed.log)" >> $(1)/status; \
	done
	@for log in $(1)/*.log; do echo "$$log:"; grep -E '^cycle [0-9]+:|^[0-9]+ samples|PASS|FAIL|^[0-9.]+ s,' $$log | sed 's/^/  /'; done
endef

.PHONY: reset-x reset-x-refuses
reset-x:
	rm -rf $(RESET_ROOT)/good
	$(call reset_runs,$(RESET_ROOT)/good,$(PART_SOURCES))
	@passed=$$(grep -c ' 0 1$$' $(RESET_ROOT)/good/status); \
		echo "$$passed of $(words four_state $(RESET_SEEDS)) reset runs passed"; \
		test "$$passed" -eq $(words four_state $(RESET_SEEDS))

# The deadline miss without its reset must leave pf_miss unknown in the
# four-state run, and the sequencer's state without its reset must leave a
# port busy after reset in at least one random start.
reset-x-refuses:
	rm -rf $(RESET_ROOT)/refused
	for case in miss state; do \
		mkdir -p $(RESET_ROOT)/refused/$$case && cp -r rtl $(RESET_ROOT)/refused/$$case/ && \
		patch -p1 -d $(RESET_ROOT)/refused/$$case < tests/cases/reset_$${case}_removed.patch || exit 1; \
	done
	$(call reset_runs,$(RESET_ROOT)/refused/miss,$(addprefix $(RESET_ROOT)/refused/miss/,$(PART_SOURCES)))
	$(call reset_runs,$(RESET_ROOT)/refused/state,$(addprefix $(RESET_ROOT)/refused/state/,$(PART_SOURCES)))
	grep -m 3 -E '^cycle [0-9]+ .*: pf_miss is' $(RESET_ROOT)/refused/miss/four_state.log
	grep '^four_state 1 0$$' $(RESET_ROOT)/refused/miss/status
	grep -h -m 1 'not idle after reset' $(RESET_ROOT)/refused/state/random_*.log
	grep '^random_[0-9]* 1 0$$' $(RESET_ROOT)/refused/state/status

# An AXI reset whose pin falls inside the sampling window of an axi_clk edge with a handshake. Poppy has no
# window, so the bench runs two copies of the spine whose pins fall just before and just after the edge and
# resolves each flop of the second copy's AXI slave and synchroniser, bit by bit, to either copy's value.
# The refusing run restores the readies' gating by axi_rst_async_n and must fail the register check.
AXI_WINDOW_ROOT  ?= $(SIM_ROOT)/axi_reset_window
AXI_WINDOW_BENCH := tb/cells/asap7_cells.sv tb/pst_axi_reset_window_tb.sv
AXI_WINDOW_SIM = timeout 300 /usr/bin/time -f '%e s, %M kB' $(SIM_EXE) sim $(SIM_FLAGS) --timescale 1ns/1ps \
	--top pst_axi_reset_window_tb
AXI_WINDOW_SHOW := '^(address|data|read|target|flop|[0-9]+ write trials|PASS|FAIL|\()|^[0-9.]+ s,'

.PHONY: axi-reset-window axi-reset-window-refuses
axi-reset-window:
	rm -rf $(AXI_WINDOW_ROOT)/good && mkdir -p $(AXI_WINDOW_ROOT)/good
	$(AXI_WINDOW_SIM) $(PART_SOURCES) rtl/fakeregfile_128x64.sv $(AXI_WINDOW_BENCH) > $(AXI_WINDOW_ROOT)/good/sim.log 2>&1; \
		status=$$?; grep -E $(AXI_WINDOW_SHOW) $(AXI_WINDOW_ROOT)/good/sim.log | head -60; \
		test $$status -eq 0 && grep -q '^PASS [0-9]* trials' $(AXI_WINDOW_ROOT)/good/sim.log \
		&& ! grep -q 'FAIL' $(AXI_WINDOW_ROOT)/good/sim.log

axi-reset-window-refuses:
	rm -rf $(AXI_WINDOW_ROOT)/refused && mkdir -p $(AXI_WINDOW_ROOT)/refused
	cp -r rtl $(AXI_WINDOW_ROOT)/refused/
	patch -p1 -d $(AXI_WINDOW_ROOT)/refused < tests/cases/axi_reset_live_gating.patch
	! cmp -s rtl/pst_axi_regs.sv $(AXI_WINDOW_ROOT)/refused/rtl/pst_axi_regs.sv
	$(AXI_WINDOW_SIM) $(addprefix $(AXI_WINDOW_ROOT)/refused/,$(PART_SOURCES) rtl/fakeregfile_128x64.sv) $(AXI_WINDOW_BENCH) \
		> $(AXI_WINDOW_ROOT)/refused/sim.log 2>&1; \
		status=$$?; grep -E $(AXI_WINDOW_SHOW) $(AXI_WINDOW_ROOT)/refused/sim.log | head -60; test $$status -eq 1
	grep -q -E '^FAIL trial [0-9]+ draw [0-9]+ copy [AB]: [A-Z_]+ reads ' $(AXI_WINDOW_ROOT)/refused/sim.log
	grep -E '^FAIL [0-9]+ of [0-9]+ trials' $(AXI_WINDOW_ROOT)/refused/sim.log
	! grep -q -E '^PASS|^FAIL (setup|watchdog)' $(AXI_WINDOW_ROOT)/refused/sim.log
