# flat timing of both levels on extracted parasitics
FLAT_WORK         := build/flat
FLAT_TOP_RESULTS  ?= $(top_RESULTS)
FLAT_PART_RESULTS ?= $(part_RESULTS)
FLAT_PART_SDC     ?= $(PART_SDC)
FLAT_REPORTS      ?= $(FLAT_WORK)/reports
FLAT_PENDING      ?= signoff/pending
FLAT_RUNS         ?= slow_func slow_shift fast_func fast_shift
FLAT_NETLIST      := $(FLAT_WORK)/netlist/pst_partition.v

# the partition's netlist, written from its final database
$(FLAT_WORK)/stamps/netlist: FORCE
	$(call content_stamp,$@,$(FLAT_PART_RESULTS)/6_final.odb scripts/flat_netlist.tcl,)
$(FLAT_NETLIST): $(FLAT_WORK)/stamps/netlist
	@mkdir -p $(dir $@) $(FLAT_WORK)/logs
	$(part_ORFS) run RUN_SCRIPT=$(abspath scripts/flat_netlist.tcl) RUN_LOG_NAME_STEM=flat_netlist \
		LOG_DIR=$(abspath $(FLAT_WORK)/logs) FLAT_ODB=$(abspath $(FLAT_PART_RESULTS))/6_final.odb \
		FLAT_NETLIST=$(abspath $@) > /dev/null

# $(call flat_session,CORNER,MODE,REPORTS,PARTITION_SDC): one session; its summary,
# log and run time land in REPORTS, which must exist
flat_session = /usr/bin/time -f '%e s, %M kB' -o $(3)/time.txt \
	$(top_ORFS) run RUN_SCRIPT=$(abspath scripts/flat_timing.tcl) RUN_LOG_NAME_STEM=flat_$(notdir $(3)) \
	LOG_DIR=$(abspath $(FLAT_WORK)/logs) FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_REPORTS=$(abspath $(3)) \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_RESULTS))/6_final.v FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_RESULTS))/6_final.spef \
	FLAT_PART_NETLIST=$(abspath $(FLAT_NETLIST)) FLAT_PART_SPEF=$(abspath $(FLAT_PART_RESULTS))/6_final.spef \
	FLAT_SDC=$(abspath $(TOP_SDC)) FLAT_PART_SDC=$(abspath $(4)) \
	FLAT_MACRO_LIB=$(NLDM)/fakeregfile_128x64.lib FLAT_PENDING=$(abspath $(FLAT_PENDING)) FLAT_THREADS=$(THREADS) \
	> $(3)/session.log 2>&1

# Every session runs, one after another, and the target fails if any of them
# failed or left no summary.
.PHONY: flat
flat: $(FLAT_NETLIST)
	@status=0; for run in $(FLAT_RUNS); do \
		corner=$${run%_*}; mode=$${run#*_}; echo "flat timing $$corner $$mode"; \
		mkdir -p $(FLAT_REPORTS)/$$run $(FLAT_WORK)/logs; rm -f $(FLAT_REPORTS)/$$run/summary.txt; \
		$(call flat_session,$$corner,$$mode,$(FLAT_REPORTS)/$$run,$(FLAT_PART_SDC)) || status=1; \
		grep -E '^(PASS|FAIL) |failed,' $(FLAT_REPORTS)/$$run/summary.txt; \
		grep -q 'failed,' $(FLAT_REPORTS)/$$run/summary.txt || { echo "FAIL flat $$run left no summary"; status=1; }; \
		cat $(FLAT_REPORTS)/$$run/time.txt; \
	done; \
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_REPORTS)/$(run)/summary.txt) > $(FLAT_WORK)/flat_timing.txt || status=1; \
	exit $$status

# copy of the final results, so that a run can be repeated while the flow rebuilds them
.PHONY: flat-inputs
flat-inputs:
	mkdir -p $(FLAT_WORK)/inputs/top $(FLAT_WORK)/inputs/partition
	cp -p $(addprefix $(top_RESULTS)/6_final.,v spef odb) $(FLAT_WORK)/inputs/top/
	cp -p $(addprefix $(part_RESULTS)/6_final.,odb spef) $(FLAT_WORK)/inputs/partition/

# a hop hold budget that the flat result breaks must fail
.PHONY: flat-refuses
flat-refuses: $(FLAT_NETLIST)
	@mkdir -p $(FLAT_WORK)/refused $(FLAT_WORK)/logs
	rm -f $(FLAT_WORK)/refused/summary.txt
	! $(call flat_session,fast,func,$(FLAT_WORK)/refused,tests/cases/flat_budget_hop_hold.sdc)
	grep '^FAIL budget hop input min' $(FLAT_WORK)/refused/summary.txt
