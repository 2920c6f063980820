# hand-off views of both levels, collected from each level's final results and views
HANDOFF := build/handoff

# The top's flow configuration names no typical libraries, so its typical view
# gets the kit's typical cells and the partition's typical view here.
$(top_WORK)/views/kaikoura_pst_typical.lib: top_ORFS += 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(PARTITION_VIEWS))/pst_partition_typical.lib'
$(top_WORK)/views/kaikoura_pst_typical.lib: $(PARTITION_VIEWS)/pst_partition_typical.lib

# $(call handoff_level,PREFIX,DESIGN,SDC): the level's files under their hand-off names
define handoff_level
$(1)_HANDOFF := $$(addprefix $(HANDOFF)/$(2)/$(2),.gds .lef _slow.lib _typical.lib _fast.lib .v .spef .sdc)
$(HANDOFF)/$(2)/$(2).gds: $$($(1)_RESULTS)/6_final.gds
$(HANDOFF)/$(2)/$(2).v: $$($(1)_RESULTS)/6_final.odb
$(HANDOFF)/$(2)/$(2).spef: $$($(1)_RESULTS)/6_final.odb
$(HANDOFF)/$(2)/$(2).lef: $$($(1)_WORK)/views/$(2).lef
$(HANDOFF)/$(2)/$(2)_%.lib: $$($(1)_WORK)/views/$(2)_%.lib
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(HANDOFF)/$(2)/$(2).sdc: $(3)
$(HANDOFF)/$(2)/$(2).gds $(HANDOFF)/$(2)/$(2).lef $(HANDOFF)/$(2)/$(2).sdc:
	@mkdir -p $$(dir $$@)
	cp $$< $$@
# the netlist and parasitics that the final stage wrote beside its database
$(HANDOFF)/$(2)/$(2).v $(HANDOFF)/$(2)/$(2).spef:
	@mkdir -p $$(dir $$@)
	cp $$($(1)_RESULTS)/6_final$$(suffix $$@) $$@
endef

$(eval $(call handoff_level,part,pst_partition,$(PART_SDC)))
$(eval $(call handoff_level,top,kaikoura_pst,$(TOP_SDC)))

# Each step is a make of its own, because the views are taken from the latest
# database that exists when make starts: the final one, once the step before
# has built it. The manifest gives every file's hash and the commit it was
# built from.
.PHONY: handoff
handoff:
	$(MAKE) part-final
	$(MAKE) part-views
	$(MAKE) top-final
	$(MAKE) top-views
	$(MAKE) handoff-files

# $(call handoff_views_final,STAMPS): fails unless every view stamp names the final stage
handoff_views_final = for stamp in $(1); do \
	test -r $$stamp && tail -n 1 $$stamp | grep -qx 6_final || { echo "FAIL $$stamp: views not written from 6_final"; exit 1; }; \
	done

.PHONY: handoff-files
handoff-files: $(part_HANDOFF) $(top_HANDOFF)
	@$(call handoff_views_final,$(part_STAMPS)/views $(top_STAMPS)/views)
	@{ echo "built from $$(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')"; \
		cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^); } > $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt

# the check must refuse views taken from the database after the clock tree
.PHONY: handoff-refuses
handoff-refuses:
	@mkdir -p $(HANDOFF)
	! ( $(call handoff_views_final,tests/cases/handoff_views_from_cts.stamp) ) > $(HANDOFF)/refused.txt
	grep -q '^FAIL .*views not written from 6_final' $(HANDOFF)/refused.txt
