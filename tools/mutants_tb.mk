# the top testbench against hand-applied mutants of the partition RTL
# Each patch in tests/cases must make its run end in BENCH FAIL with its own message, and the clean RTL
# must pass both runs. The runs take about two seconds each in the simulator. The clock-gate check probes
# the banks' gated clocks, which the sign-off bench may not do, so it is bound in here only, and each
# clean run must have judged idle edges on every bank.
MUTANT_TB_ROOT  := build/mutants_tb/cases
MUTANT_TB_BENCH := rtl/fakeregfile_128x64.sv tb/cells/asap7_cells.sv
MUTANT_TB_TB    := tb/pst_tb_pkg.sv model/pst_ref_model.sv tb/pst_tb_axi_master.sv tb/pst_tb_handshake.sv \
	tb/pst_tb_port_checker.sv tb/pst_tb_tag_pipes.sv tb/kaikoura_pst_tb.sv tb/pst_tb_gate_check.sv
MUTANT_TB_SIM = $(SIM_TIME) $(SIM_EXE) sim --threads 1 --build-threads 2 --seed 1 --timescale 1ns/1ps --top kaikoura_pst_tb

# patch, run and the message that the run must print
MUTANT_TB_CASES := \
	bank2_port_hot_row81:review_walk:no.flush.by.cycle.9 \
	bank1_read_sticky_any_row:review_walk:flushed.again \
	bank6_repend_row78_lost:review_walk:in.a.later.pass \
	bank4_read_credit_odd:review_walk:single-line.pairs.over \
	bank5_repend_row65_also_64:review_walk:flushed.again \
	bank0_slot2_sticky_lost:review_walk:in.a.later.pass \
	bank0_repend_row45_always:review_walk:flushed.again \
	bank2_walk_marks_cleared:review_walk:marked.at.the.walk.s.start \
	bank2_head_single_one_set:review_walk:in.a.later.pass \
	bank5_walk_marks_unloaded:review_walk:marked.at.the.walk.s.start \
	bank7_walk_marks_unloaded:review_walk:marked.at.the.walk.s.start \
	bank1_holdoff_ungated:review_sequence:pass.after.the.hold-off \
	bank2_gate_holdoff_bit1:review_walk:gated.clock.edge.while.the.bank.is.idle \
	bank5_gate_open:review_walk:gated.clock.edge.while.the.bank.is.idle \
	bank5_scrub_any_stuck:review_walk:gated.clock.edge.while.the.bank.is.idle \
	bank7_pick_overwrite:review_walk:in.a.later.pass

# $(call mutant_tb_run,RTL_DIR,RUN,LOG)
mutant_tb_run = $(MUTANT_TB_SIM) $(MUTANT_TB_BENCH) $(addprefix $(1)/,$(PART_SOURCES)) $(MUTANT_TB_TB) +test=$(2) +period_ns=0.714 > $(3) 2>&1

.PHONY: mutants-tb
mutants-tb:
	rm -rf $(MUTANT_TB_ROOT) && mkdir -p $(MUTANT_TB_ROOT)/clean
	for run in review_walk review_sequence; do \
		$(call mutant_tb_run,.,$$run,$(MUTANT_TB_ROOT)/clean/$$run.log); \
		grep -q '^BENCH PASS' $(MUTANT_TB_ROOT)/clean/$$run.log && ! grep -q '^BENCH FAIL' $(MUTANT_TB_ROOT)/clean/$$run.log \
			|| { echo "FAIL clean RTL, $$run"; exit 1; }; \
		grep -q '^GATE CHECK [0-9]* idle bank edges judged, at least [1-9]' $(MUTANT_TB_ROOT)/clean/$$run.log \
			|| { echo "FAIL clean RTL, $$run: the clock-gate check judged no idle edge on some bank"; exit 1; }; \
		echo "clean RTL passes $$run: $$(grep '^GATE CHECK' $(MUTANT_TB_ROOT)/clean/$$run.log)"; \
	done
	failed=0; \
	for entry in $(MUTANT_TB_CASES); do \
		name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; message=$${rest#*:}; \
		dir=$(MUTANT_TB_ROOT)/$$name; mkdir -p $$dir && cp -r rtl $$dir/ && \
		patch -s -p1 -d $$dir < tests/cases/mutant_$$name.patch || exit 1; \
		$(call mutant_tb_run,$$dir,$$run,$$dir/$$run.log); \
		if grep -q '^BENCH FAIL' $$dir/$$run.log && grep -q "^ERROR cycle [0-9]*: .*$$message" $$dir/$$run.log; then \
			echo "caught $$name: $$(grep -m1 '^ERROR' $$dir/$$run.log)"; \
		else \
			echo "FAIL $$name survived $$run"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0
