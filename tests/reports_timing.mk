# Timing and clock reports

REPORTS = $(BUILD)/reports
REPORT_LEVELS := tde_slice tde_top
REPORT_SESSIONS := func:SS func:FF shift:SS shift:FF
CLOCK_CORNERS := SS TT FF
REPORT_INPUTS = $(foreach level,$(REPORT_LEVELS),$(BUILD)/flow_$(level)/6_final.odb $(BUILD)/flow_$(level)/6_final.spef) \
  $(FLAT_INPUTS) $(SLICE_VIEWS)
report_inputs = for file in $(REPORT_INPUTS); do test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; done

# One level at one corner: $(call level_session,script,level,mode,corner,constraints,folder)
level_session = mkdir -p $(6) && FLOW_TOP=$(2) FLOW_SETTINGS=flow/settings/$(2).tcl FLOW_SCRIPTS=flow \
  FLOW_INPUT=$(BUILD)/flow_$(2)/6_final.odb FLOW_CORNER=$(4) REPORT_MODE=$(3) REPORT_SDC=$(5) REPORT_OUT=$(6) \
  $(call analysis,$(1),$(6)/session.log)

# The engine flat at one corner: $(call flat_clock_session,corner,folder)
flat_clock_session = mkdir -p $(2) && FLOW_INPUT= FLOW_CORNER=$(1) REPORT_SDC=constraints/tde_top.flat.sdc REPORT_OUT=$(2) \
  FLAT_SLICE_NETLIST=$(SLICE)/6_final.v FLAT_SLICE_SPEF=$(SLICE)/6_final.spef \
  FLAT_TOP_NETLIST=$(TOP)/6_final.v FLAT_TOP_SPEF=$(TOP)/6_final.spef \
  $(call analysis,tests/report_clock.tcl,$(2)/session.log)

.PHONY: reports-timing reports-clock

# Setup and hold of each level in both modes at SS and FF, one corner a session
# The flat figures are those of the flat timing check, which runs again only when a final netlist or its
# parasitics changed since its reports.
reports-timing:
	@$(report_inputs)
	@rm -rf $(REPORTS)/timing && mkdir -p $(REPORTS)/timing
	@for level in $(REPORT_LEVELS); do for session in $(REPORT_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  echo "reports-timing: $$level $$mode at $$corner"; \
	  $(call level_session,tests/report_timing.tcl,$$level,$$mode,$$corner,constraints/$$level.$$mode.sdc,$(REPORTS)/timing/$$level/$${mode}_$$corner); \
	done; done
	@$(call layout_warnings,$(REPORTS)/timing/*/*/session.log) || { echo "FAIL the constraints name objects that don't exist"; exit 1; }
	@if python3 tests/report_timing.py --current --reports $(REPORTS)/timing --levels $(REPORT_LEVELS) \
	    --sessions $(subst :,_,$(REPORT_SESSIONS)) --flat $(FLAT) --flat-inputs $(FLAT_INPUTS); then \
	  echo "reports-timing: flat timing from $(FLAT)"; \
	else \
	  echo "reports-timing: flat timing is older than the final netlists, running check-flat-timing"; \
	  $(MAKE) --no-print-directory check-flat-timing || echo "reports-timing: check-flat-timing failed"; \
	fi
	@for session in $(subst :,_,$(REPORT_SESSIONS)); do \
	  mkdir -p $(REPORTS)/timing/flat/$$session; \
	  cp $(foreach report,summary setup hold latency,$(FLAT)/$$session/$(report).txt) $(REPORTS)/timing/flat/$$session/ || exit 1; \
	done
	@python3 tests/report_timing.py --reports $(REPORTS)/timing --levels $(REPORT_LEVELS) \
	  --sessions $(subst :,_,$(REPORT_SESSIONS)) --flat $(FLAT) --flat-inputs $(FLAT_INPUTS) > $(REPORTS)/timing/summary.txt; \
	  status=$$?; cat $(REPORTS)/timing/summary.txt; exit $$status

# Clock insertion delay and skew of each level and of the flat engine, at every corner
reports-clock:
	@$(report_inputs)
	@rm -rf $(REPORTS)/clock && mkdir -p $(REPORTS)/clock
	@for corner in $(CLOCK_CORNERS); do \
	  for level in $(REPORT_LEVELS); do \
	    echo "reports-clock: $$level at $$corner"; \
	    $(call level_session,tests/report_clock.tcl,$$level,func,$$corner,constraints/$$level.func.sdc,$(REPORTS)/clock/$${level}_$$corner); \
	  done; \
	  echo "reports-clock: flat at $$corner"; \
	  $(call flat_clock_session,$$corner,$(REPORTS)/clock/flat_$$corner); \
	done
	@python3 tests/report_clock.py --reports $(REPORTS)/clock \
	  --sessions $(foreach corner,$(CLOCK_CORNERS),$(foreach level,$(REPORT_LEVELS) flat,$(level)_$(corner))) \
	  > $(REPORTS)/clock/summary.txt; status=$$?; cat $(REPORTS)/clock/summary.txt; exit $$status

# Each report on its bad constraints: a slice bus over its budget, and a slice without its ring clock
REPORT_FAULTS = $(REPORTS)/faults
.PHONY: reports-faults
reports-faults:
	@test -s $(FLAT)/summary.txt || { echo "FAIL no flat timing in $(FLAT): run make check-flat-timing"; exit 1; }
	@rm -rf $(REPORT_FAULTS)
	@$(call level_session,tests/report_timing.tcl,tde_slice,func,SS,tests/cases/slice_port_budget.sdc,$(REPORT_FAULTS)/timing/tde_slice/func_SS)
	@$(call expect_failure,timing report with a bus over its budget,\
	  python3 tests/report_timing.py --reports $(REPORT_FAULTS)/timing --levels tde_slice --sessions func_SS \
	  --flat $(FLAT) --flat-inputs $(FLAT_INPUTS),$(REPORT_FAULTS)/timing.log)
	@grep -q '^FAIL tde_slice func_SS: port cpl_data misses its setup budget' $(REPORT_FAULTS)/timing.log || \
	  { echo "reports-faults: the timing report failed, but not on the completion data"; exit 1; }
	@$(call level_session,tests/report_clock.tcl,tde_slice,func,SS,tests/cases/slice_no_ring_clock.sdc,$(REPORT_FAULTS)/clock/tde_slice_SS)
	@$(call expect_failure,clock report without the ring clock,\
	  python3 tests/report_clock.py --reports $(REPORT_FAULTS)/clock --sessions tde_slice_SS,$(REPORT_FAULTS)/clock.log)
	@grep -q '^FAIL tde_slice_SS: no clock pin of ring_clk' $(REPORT_FAULTS)/clock.log || \
	  { echo "reports-faults: the clock report failed, but not on the ring clock"; exit 1; }
	@echo "reports-faults: every report failed on its bad constraints"
