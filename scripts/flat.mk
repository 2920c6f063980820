# flat timing of both levels on extracted parasitics
FLAT_WORK         := build/flat
FLAT_TOP_RESULTS  ?= $(top_RESULTS)
FLAT_PART_RESULTS ?= $(part_RESULTS)
FLAT_PART_SDC     ?= $(PART_SDC)
FLAT_EXTRA_SDC    ?=
FLAT_REPORTS      ?= $(FLAT_WORK)/reports
FLAT_PENDING      ?= signoff/pending
FLAT_RUNS         := slow_func slow_shift fast_func fast_shift
FLAT_NETLIST      := $(FLAT_WORK)/netlist/pst_partition.v
# what the tables name as their layouts; give it when the results come from elsewhere
FLAT_SOURCE       ?= the layouts built from $(shell git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')
FLAT_PLAN         ?= doc/plan.rst
FLAT_INTEGRATION  ?= doc/integration.rst

# the partition's netlist, written from its final database
$(FLAT_WORK)/stamps/netlist: FORCE
	$(call content_stamp,$@,$(FLAT_PART_RESULTS)/6_final.odb scripts/flat_netlist.tcl,)
$(FLAT_NETLIST): $(FLAT_WORK)/stamps/netlist
	@mkdir -p $(dir $@) $(FLAT_WORK)/logs
	$(part_ORFS) run RUN_SCRIPT=$(abspath scripts/flat_netlist.tcl) RUN_LOG_NAME_STEM=flat_netlist \
		LOG_DIR=$(abspath $(FLAT_WORK)/logs) FLAT_ODB=$(abspath $(FLAT_PART_RESULTS))/6_final.odb \
		FLAT_NETLIST=$(abspath $@) > /dev/null

# $(call flat_session,CORNER,MODE,REPORTS,PARTITION_SDC,EXTRA_SDC): one session with
# only CORNER's libraries loaded; its summary, tables, log and run time land in
# REPORTS, which must exist
flat_session = /usr/bin/time -f '%e s, %M kB' -o $(3)/time.txt \
	$(top_ORFS) run RUN_SCRIPT=$(abspath scripts/flat_timing.tcl) RUN_LOG_NAME_STEM=flat_$(notdir $(3)) \
	LOG_DIR=$(abspath $(FLAT_WORK)/logs) FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_REPORTS=$(abspath $(3)) \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_RESULTS))/6_final.v FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_RESULTS))/6_final.spef \
	FLAT_PART_NETLIST=$(abspath $(FLAT_NETLIST)) FLAT_PART_SPEF=$(abspath $(FLAT_PART_RESULTS))/6_final.spef \
	FLAT_SDC=$(abspath $(TOP_SDC)) FLAT_PART_SDC=$(abspath $(4)) FLAT_EXTRA_SDC=$(if $(5),$(abspath $(5))) \
	FLAT_MACRO_LIB=$(NLDM)/fakeregfile_128x64.lib FLAT_PENDING=$(abspath $(FLAT_PENDING)) FLAT_THREADS=$(THREADS) \
	> $(3)/session.log 2>&1

# excerpt of a session: its summary and the worst setup and hold path
flat_excerpt = { echo "== $(notdir $(1))"; cat $(1)/summary.txt; \
	for side in setup hold; do echo "-- worst $$side path"; sed -n '/^Startpoint/,/slack/p' $(1)/$${side}_worst.rpt; done; }

# Every session runs, one after another, and the target fails if any of them
# failed or left no summary. The tables are then written from all four; the
# figures of earlier runs go first, so that no table mixes two sets of layouts.
.PHONY: flat
flat: $(FLAT_NETLIST)
	@rm -f $(FLAT_REPORTS)/*/*.txt $(FLAT_REPORTS)/*/*.tsv $(FLAT_REPORTS)/*/*.rpt
	@status=0; for run in $(FLAT_RUNS); do \
		corner=$${run%_*}; mode=$${run#*_}; echo "flat timing $$corner $$mode"; \
		mkdir -p $(FLAT_REPORTS)/$$run $(FLAT_WORK)/logs; \
		$(call flat_session,$$corner,$$mode,$(FLAT_REPORTS)/$$run,$(FLAT_PART_SDC),$(FLAT_EXTRA_SDC)) || status=1; \
		grep -E '^(FAIL) |^PASS (setup|hold) |failed,' $(FLAT_REPORTS)/$$run/summary.txt; \
		grep -q 'failed,' $(FLAT_REPORTS)/$$run/summary.txt || { echo "FAIL flat $$run left no summary"; status=1; }; \
		cat $(FLAT_REPORTS)/$$run/time.txt; \
	done; \
	for run in $(FLAT_RUNS); do $(call flat_excerpt,$(FLAT_REPORTS)/$$run); done > $(FLAT_WORK)/flat_timing.txt || status=1; \
	python3 scripts/flat_tables.py --reports $(FLAT_REPORTS) --source '$(FLAT_SOURCE)' \
		--plan $(FLAT_PLAN) --integration $(FLAT_INTEGRATION) || status=1; \
	exit $$status

# copy of the final results, so that a run can be repeated while the flow rebuilds them
.PHONY: flat-inputs
flat-inputs:
	mkdir -p $(FLAT_WORK)/inputs/top $(FLAT_WORK)/inputs/partition
	cp -p $(addprefix $(top_RESULTS)/6_final.,v spef odb) $(FLAT_WORK)/inputs/top/
	cp -p $(addprefix $(part_RESULTS)/6_final.,odb spef) $(FLAT_WORK)/inputs/partition/

# Each check must refuse a bad input. The session takes a partition budget
# that holds the hop input 200 ps past the mean clock and a minimum delay that
# no path of one hop link meets. The tables take session figures with a missed
# hop link and an unconfirmed hop budget, and then the same set without one
# session's budgets.
FLAT_REFUSED := $(FLAT_WORK)/refused
.PHONY: flat-refuses
flat-refuses: $(FLAT_NETLIST)
	@mkdir -p $(FLAT_REFUSED)/session $(FLAT_WORK)/logs
	rm -f $(FLAT_REFUSED)/session/summary.txt
	! $(call flat_session,fast,func,$(FLAT_REFUSED)/session,tests/cases/flat_budget_hop_hold.sdc,tests/cases/flat_link_hold.sdc)
	grep '^FAIL budget hop_in input' $(FLAT_REFUSED)/session/summary.txt
	grep '^FAIL link u_part1->u_part2 ' $(FLAT_REFUSED)/session/summary.txt
	cp doc/plan.rst doc/integration.rst $(FLAT_REFUSED)/
	! python3 scripts/flat_tables.py --reports tests/cases/flat_tables_miss --source 'a bad case' \
		--plan $(FLAT_REFUSED)/plan.rst --integration $(FLAT_REFUSED)/integration.rst > $(FLAT_REFUSED)/tables.txt
	grep '^FAIL link partition 1 to partition 2:' $(FLAT_REFUSED)/tables.txt
	grep '^FAIL budget hop_out output' $(FLAT_REFUSED)/tables.txt
	grep -q '"partition 1 to partition 2", hop, .*, miss$$' $(FLAT_REFUSED)/integration.rst
	rm -rf $(FLAT_REFUSED)/missing && cp -r tests/cases/flat_tables_miss $(FLAT_REFUSED)/missing
	rm $(FLAT_REFUSED)/missing/fast_shift/budgets.tsv
	! python3 scripts/flat_tables.py --reports $(FLAT_REFUSED)/missing --source 'a bad case' \
		--plan $(FLAT_REFUSED)/plan.rst --integration $(FLAT_REFUSED)/integration.rst > $(FLAT_REFUSED)/missing.txt
	grep '^FAIL .*fast_shift/budgets.tsv is missing' $(FLAT_REFUSED)/missing.txt
