# layout checks on each level's latest database
CHECK_STAGES := 3_place 4_cts 5_route 6_final
CHECK_PENDING := signoff/pending
EARLY_JOBS ?= 4

# $(call flow_check_level,PREFIX,DESIGN,LAYOUT_SDC)
# Unconstrained endpoints and unmatched names of the sign-off constraints are
# judged in every mode by the sign-off command's early run, which CI also makes.
define flow_check_level
$(1)_CHECK_STAGE = $$(basename $$(notdir $$(lastword $$(wildcard $$(addprefix $$($(1)_RESULTS)/,$$(addsuffix .odb,$$(CHECK_STAGES)))))))
$(1)_CHECK = $$($(1)_ORFS) run RUN_SCRIPT=$$(abspath scripts/flow_check.tcl) RUN_LOG_NAME_STEM=flow_check \
	CHECK_STAGE=$$($(1)_CHECK_STAGE) CHECK_PENDING=$$(abspath $$(CHECK_PENDING)) CHECK_KEY=flow_$(2)

.PHONY: $(1)-check
$(1)-check:
	@test -n "$$($(1)_CHECK_STAGE)" || { echo "FAIL no placed database for $(2)" >&2; exit 1; }
	@mkdir -p $$($(1)_WORK)/reports
	$$($(1)_CHECK) CHECK_SDC=$$(abspath $(3)) > $$($(1)_WORK)/reports/flow_check.txt 2>&1; \
		status=$$$$?; grep -E '^(PASS|FAIL|NA) |^  |failed,' $$($(1)_WORK)/reports/flow_check.txt; exit $$$$status

# the sign-off command's early checks on the placed database
.PHONY: $(1)-early
$(1)-early: $$($(1)_RESULTS)/3_place.def
	signoff run signoff/$(2).toml --early $$< -j $$(EARLY_JOBS)
endef

$(eval $(call flow_check_level,part,pst_partition,$(PART_LAYOUT_SDC)))
$(eval $(call flow_check_level,top,kaikoura_pst,$(TOP_LAYOUT_SDC)))

# a constraint on a port that the partition lacks must fail
.PHONY: flow-check-refuses
flow-check-refuses:
	@mkdir -p $(part_WORK)/reports
	! $(part_CHECK) CHECK_SDC=$(abspath tests/cases/flow_check_bad.sdc) > $(part_WORK)/reports/flow_check_refused.txt 2>&1
	grep -q '^FAIL constraints' $(part_WORK)/reports/flow_check_refused.txt

# the folders that the CI steps name
.PHONY: ci-paths
ci-paths:
	@echo "part_results=$(part_RESULTS) top_results=$(top_RESULTS) partition_views=$(PARTITION_VIEWS)"
