# the top's static drop with each partition's current spread over its pins,
# by the router's solver on the final database; sign-off's ir check draws a
# partition's current at one point of each pin
IR_SETTINGS ?= signoff/kaikoura_pst.toml
IR_POWERS   ?= $(SIGNOFF_OUT)/kaikoura_pst/power/instances.tsv
top_IR = IR_ODB=$(top_RESULTS)/6_final.odb IR_POWERS=$(IR_POWERS) \
	$(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit $(abspath scripts/top_ir_estimate.tcl)

# every net must read a figure and pass, or the target fails
.PHONY: ir-estimate
ir-estimate:
	@mkdir -p $(top_WORK)/reports
	IR_WORK=$(top_WORK)/ir IR_SETTINGS=$(IR_SETTINGS) $(top_IR) > $(top_WORK)/reports/ir_estimate.txt 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) |^power:|failed$$' $(top_WORK)/reports/ir_estimate.txt; \
		test $$status -eq 0 && grep -q '^PASS drop/VDD ' $(top_WORK)/reports/ir_estimate.txt \
		&& grep -q '^PASS drop/VSS ' $(top_WORK)/reports/ir_estimate.txt

# a net fed at one bump, and settings without feed points, must fail
.PHONY: ir-estimate-refuses
ir-estimate-refuses:
	@mkdir -p $(top_WORK)/reports
	! IR_WORK=$(top_WORK)/ir_single_bump IR_SETTINGS=tests/cases/top_ir_single_bump.toml $(top_IR) \
		> $(top_WORK)/reports/ir_estimate_single_bump.txt 2>&1
	grep -E '^(PASS|FAIL) ' $(top_WORK)/reports/ir_estimate_single_bump.txt
	grep -q '^FAIL drop/VDD ' $(top_WORK)/reports/ir_estimate_single_bump.txt
	grep -q '^FAIL drop/VSS ' $(top_WORK)/reports/ir_estimate_single_bump.txt
	! IR_WORK=$(top_WORK)/ir_no_sources IR_SETTINGS=tests/cases/top_ir_no_sources.toml $(top_IR) \
		> $(top_WORK)/reports/ir_estimate_no_sources.txt 2>&1
	grep -E '^FAIL input +no sources.VDD' $(top_WORK)/reports/ir_estimate_no_sources.txt
