# Clock tree and hold buffer reports

TREE_INPUTS = $(foreach level,$(REPORT_LEVELS),$(BUILD)/flow_$(level)/6_final.odb $(BUILD)/flow_$(level)/6_final.spef) $(SLICE_VIEWS)

.PHONY: reports-tree

# Report the core_clk tree and the hold chains of each level at SS and their hold paths at FF
# The clock report's own session at SS runs beside them, so that the insertion is checked against its arrivals.
reports-tree:
	@for file in $(TREE_INPUTS); do test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; done
	@rm -rf $(REPORTS)/tree && mkdir -p $(REPORTS)/tree
	@for level in $(REPORT_LEVELS); do \
	  folder=$(REPORTS)/tree/$$level; \
	  echo "reports-tree: $$level at SS"; \
	  $(call level_session,tests/report_tree.tcl,$$level,func,SS,constraints/$$level.func.sdc,$$folder/func_SS); \
	  echo "reports-tree: $$level hold paths at FF"; \
	  $(call level_session,tests/report_tree.tcl,$$level,func,FF,constraints/$$level.func.sdc,$$folder/func_FF); \
	  echo "reports-tree: $$level clock report at SS"; \
	  $(call level_session,tests/report_clock.tcl,$$level,func,SS,constraints/$$level.func.sdc,$$folder/clock_SS); \
	done
	@$(call layout_warnings,$(REPORTS)/tree/*/*/session.log) || { echo "FAIL the constraints name objects that don't exist"; exit 1; }
	@status=0; for level in $(REPORT_LEVELS); do \
	  slice=; test $$level = tde_top && slice="--slice-reports $(REPORTS)/tree/tde_slice"; \
	  python3 tests/report_tree.py --reports $(REPORTS)/tree/$$level --level $$level $$slice > $(REPORTS)/tree/$$level/summary.txt || status=1; \
	  cat $(REPORTS)/tree/$$level/summary.txt; echo; \
	done; exit $$status
