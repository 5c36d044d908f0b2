# Power and IR reports

REPORTS = $(BUILD)/reports
IR_CASES := idle one_slice workload workload_125
IR_SUPPLY := 0.7
# Each bump feeds its strap over the 16 um of its pad, so a source is a square of that size on the strap.
IR_BUMP_SIZE := 16
power_reports = python3 tests/report_power.py $(1) --runs $(POWER) --levels $(POWER)/levels \
  --limits signoff/tde_slice.limits.toml signoff/tde_top.limits.toml

.PHONY: reports-power reports-ir

# Power of each level at idle, one slice and full load, from the traces of check-power
reports-power:
	@rm -rf $(REPORTS)/power && mkdir -p $(REPORTS)/power
	@$(call power_reports,power) --signoff-slice $(SIGNOFF_RUNS)/tde_slice --signoff-top $(SIGNOFF_RUNS)/tde_top \
	  --out $(REPORTS)/power
	@cat $(REPORTS)/power/summary.txt

# Static IR drop of both levels at each activity's power, full load also at 1.25 times
# Only the top is fed at its bump points. The slice is fed over its own supply pins, as the top's straps feed them.
reports-ir:
	@rm -rf $(REPORTS)/ir && mkdir -p $(REPORTS)/ir
	@$(call power_reports,ir-inputs) --factor 1.25 --supply $(IR_SUPPLY) --source-size $(IR_BUMP_SIZE) \
	  --out $(REPORTS)/ir
	@for case in $(IR_CASES); do for level in tde_slice tde_top; do \
	  echo "reports-ir: $$case, $$level"; \
	  sources=$$(test $$level = tde_top && echo $(REPORTS)/ir/sources); \
	  IR_ODB=$(POWER)/levels/$$level.odb IR_POWERS=$(REPORTS)/ir/$$case/$$level.tsv IR_SOURCES=$$sources \
	    IR_OUT=$(REPORTS)/ir/$$case/$$level IR_VOLTS=$(IR_SUPPLY) \
	    $(call analysis,tests/report_ir.tcl,$(REPORTS)/ir/$$case/$$level/ir.log); \
	done; done
	@python3 tests/report_power.py ir --folder $(REPORTS)/ir --supply $(IR_SUPPLY) --factor 1.25
	@cat $(REPORTS)/ir/summary.txt
