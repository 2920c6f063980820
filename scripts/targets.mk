# targets that the sign-off command does not measure, on each level's final database
TARGET_WORK    := build/targets
TARGET_CORNERS := slow fast
part_TARGET_DIR ?= $(part_RESULTS)
top_TARGET_DIR  ?= $(top_RESULTS)

# bounds of the specification
TARGET_BOUNDS := TARGET_INSERTION=646 TARGET_SKEW=120 TARGET_HOLD_SHARE=0.07 TARGET_SLVT_SHARE=0.35
TARGET_TAP_SPREAD := 20
PART_UTILIZATION := TARGET_UTILIZATION=0.62

# $(call target_run,PREFIX,DESIGN,SCRIPT,LOG)
target_run = $($(1)_ORFS) WORK_HOME=$(abspath $(TARGET_WORK)/$(2)) run RUN_SCRIPT=$(abspath $(3)) \
	RUN_LOG_NAME_STEM=$(4) $(TARGET_BOUNDS) CHECK_PENDING=$(abspath $(CHECK_PENDING))
TARGET_LINES := '^(PASS|FAIL) |^Error|^(slow|fast) |^[0-9]+ cells|^utilization'

# cell area, thresholds and utilization
part_CELL_TARGETS = $(call target_run,part,pst_partition,scripts/cell_targets.tcl,cell_targets) $(PART_UTILIZATION)
top_CELL_TARGETS  = $(call target_run,top,kaikoura_pst,scripts/cell_targets.tcl,cell_targets)

.PHONY: part-targets top-targets
part-targets top-targets: %-targets:
	@mkdir -p $(TARGET_WORK)/reports
	@$($*_CELL_TARGETS) TARGET_ODB=$(abspath $($*_TARGET_DIR))/6_final.odb > $(TARGET_WORK)/reports/$*_cell_targets.txt 2>&1; \
		status=$$?; grep -E $(TARGET_LINES) $(TARGET_WORK)/reports/$*_cell_targets.txt; exit $$status

# insertion and skew across both levels, one corner a session
# The partition's session leaves a summary of its register arrivals, which
# the top's session adds to each partition's clock pin arrival.
CLOCK_SUMMARY = $(abspath $(TARGET_WORK))/reports/pst_partition_clock_$(1).txt
part_CLOCK_TARGETS = $(call target_run,part,pst_partition,scripts/clock_targets.tcl,clock_targets_$(1)) CORNERS=$(1) \
	TARGET_ODB=$(abspath $(part_TARGET_DIR))/6_final.odb TARGET_SPEF=$(abspath $(part_TARGET_DIR))/6_final.spef \
	TARGET_SDC=$(abspath $(PART_LAYOUT_SDC)) TARGET_CLOCK_PORT=clk TARGET_SUMMARY=$(call CLOCK_SUMMARY,$(1))
top_CLOCK_TARGETS = $(call target_run,top,kaikoura_pst,scripts/clock_targets.tcl,clock_targets_$(1)) CORNERS=$(1) \
	TARGET_ODB=$(abspath $(top_TARGET_DIR))/6_final.odb TARGET_SPEF=$(abspath $(top_TARGET_DIR))/6_final.spef \
	TARGET_SDC=$(abspath $(TOP_LAYOUT_SDC)) TARGET_CLOCK_PORT=clk \
	TARGET_PARTITION=pst_partition TARGET_PARTITIONS=8

define clock_targets_corner
.PHONY: clock-targets-$(1)
clock-targets-$(1):
	@mkdir -p $(TARGET_WORK)/reports
	@rm -f $(call CLOCK_SUMMARY,$(1))
	@$(call part_CLOCK_TARGETS,$(1)) > $(TARGET_WORK)/reports/pst_partition_clock_$(1).log 2>&1; \
		grep -E $(TARGET_LINES) $(TARGET_WORK)/reports/pst_partition_clock_$(1).log; true
	@$(call top_CLOCK_TARGETS,$(1)) TARGET_PARTITION_SUMMARY=$(call CLOCK_SUMMARY,$(1)) \
		> $(TARGET_WORK)/reports/clock_targets_$(1).txt 2>&1; \
		status=$$$$?; grep -E $(TARGET_LINES) $(TARGET_WORK)/reports/clock_targets_$(1).txt; exit $$$$status
endef
$(foreach corner,$(TARGET_CORNERS),$(eval $(call clock_targets_corner,$(corner))))

.PHONY: clock-targets targets
clock-targets: $(addprefix clock-targets-,$(TARGET_CORNERS))
targets: part-targets top-targets clock-targets

# each check must refuse a bad input
# The cell case is the partition's final database with every cell on its
# SLVT twin and extra hold buffers; the clock case is a partition summary
# whose registers stand 700 ps behind the clock pin.
REFUSED := $(TARGET_WORK)/refused
.PHONY: targets-refuse
targets-refuse:
	@mkdir -p $(REFUSED)
	! $(part_CELL_TARGETS) TARGET_ODB=$(abspath $(REFUSED))/missing.odb > $(REFUSED)/missing.txt 2>&1
	grep -q '^FAIL cells .*no database' $(REFUSED)/missing.txt
	$(call target_run,part,pst_partition,tests/cases/targets_bad_cells.tcl,bad_cells) \
		TARGET_ODB=$(abspath $(part_TARGET_DIR))/6_final.odb CASE_ODB=$(abspath $(REFUSED))/bad_cells.odb > $(REFUSED)/bad_cells.log 2>&1
	! $(part_CELL_TARGETS) TARGET_ODB=$(abspath $(REFUSED))/bad_cells.odb > $(REFUSED)/bad_cells.txt 2>&1
	grep -q '^FAIL hold buffers' $(REFUSED)/bad_cells.txt
	grep -q '^FAIL slvt share' $(REFUSED)/bad_cells.txt
	! $(call top_CLOCK_TARGETS,slow) TARGET_PARTITION_SUMMARY=$(abspath tests/cases/partition_clock_late.txt) \
		> $(REFUSED)/clock_late.txt 2>&1
	grep -q '^FAIL insertion slow' $(REFUSED)/clock_late.txt
	grep -q '^FAIL skew slow' $(REFUSED)/clock_late.txt
	rm -f $(REFUSED)/bad_cells.odb

# tap spread on the top's sign-off run, its layout and its parasitics at SS
TAPS_RUN  ?= $(SIGNOFF_OUT)/kaikoura_pst
TAPS_LIBS  = $(filter $(NLDM)/%,$(SYNTH_CELL_LIBS)) $(MACRO_LIBS) $(abspath $(PARTITION_VIEWS))/pst_partition_slow.lib
signoff_taps = TAPS_RUN=$(abspath $(1)) TAPS_CORNER=SS TAPS_LIMIT=$(2) TAPS_LIBS='$(TAPS_LIBS)' \
	TAPS_SDC=$(abspath $(TOP_SDC)) TAPS_SDC_HELPERS=$(SIGNOFF_HELPERS) \
	openroad -no_splash -no_init -threads $(THREADS) -exit $(abspath scripts/signoff_taps.tcl)

.PHONY: signoff-taps
signoff-taps:
	@mkdir -p $(TARGET_WORK)/reports
	@$(call signoff_taps,$(TAPS_RUN),$(TARGET_TAP_SPREAD)) > $(TARGET_WORK)/reports/signoff_taps.txt 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|tap) ' $(TARGET_WORK)/reports/signoff_taps.txt; exit $$status

# the check must fail a spread over a tighter bound and a run that is missing
.PHONY: signoff-taps-refuses
signoff-taps-refuses:
	@mkdir -p $(REFUSED)
	! $(call signoff_taps,$(TAPS_RUN),5) > $(REFUSED)/signoff_taps_tight.txt 2>&1
	grep '^FAIL taps SS: spread' $(REFUSED)/signoff_taps_tight.txt
	! $(call signoff_taps,$(REFUSED)/no_run,$(TARGET_TAP_SPREAD)) > $(REFUSED)/signoff_taps_missing.txt 2>&1
	grep '^FAIL taps SS: no final.odb' $(REFUSED)/signoff_taps_missing.txt
