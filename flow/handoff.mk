# Hand-off views of both levels

HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS := tde_slice tde_top
HANDOFF_MODES := func shift
HANDOFF_ROLES := SS:slow TT:typical FF:fast
HANDOFF_TECH = $(KIT_DIR)/KLayout/asap7.lyt
EXTRACTION_RULES = $(KIT_DIR)/rcx_patterns.rules
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,odb v spef gds,$(BUILD)/flow_$(level)/6_final.$(kind))) \
  $(SLICE_VIEWS)

# A session on a level's final database: $(call handoff_session,script,level,corner,role,mode,constraints,log)
handoff_session = FLOW_TOP=$(2) FLOW_SETTINGS=flow/settings/$(2).tcl FLOW_SCRIPTS=flow FLOW_INPUT=$(BUILD)/flow_$(2)/6_final.odb \
  FLOW_CORNER=$(3) FLOW_ROLE=$(4) HANDOFF_MODE=$(5) HANDOFF_SDC=$(6) HANDOFF_OUT=$(HANDOFF) HANDOFF_WORK=$(HANDOFF)/logs \
  $(call analysis,$(1),$(7))

# Check the views in a folder: $(call handoff_check,folder)
handoff_check = python3 flow/handoff_check.py --handoff $(1) --tech $(HANDOFF_TECH) --levels $(HANDOFF_LEVELS) --blocks 4 \
  $(foreach view,$(HANDOFF_ROLES),--corner $(lastword $(subst :, ,$(view))) \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(firstword $(subst :, ,$(view)))_nldm_220123.lib) --modes $(HANDOFF_MODES)

.PHONY: handoff handoff-faults

# Every view from the final databases as they stand
# The kit's extraction rules hold one corner, whose parasitics serve every timing corner. A second corner in them
# stops the target, because it would need a SPEF of its own.
handoff:
	@for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; done
	@corners=$$(grep -c '^DensityModel' $(EXTRACTION_RULES)); test "$$corners" = 1 || \
	  { echo "FAIL $(EXTRACTION_RULES) holds $$corners extraction corners, and the hand-off writes one SPEF a level"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(addprefix $(HANDOFF)/,gds lef lib verilog spef sdc/flat logs)
	@echo "handoff: copying the GDS and parasitics of both levels and the slice's views"
	@for level in $(HANDOFF_LEVELS); do \
	  cp $(BUILD)/flow_$$level/6_final.gds $(HANDOFF)/gds/$$level.gds && \
	  cp $(BUILD)/flow_$$level/6_final.spef $(HANDOFF)/spef/$$level.spef || exit 1; \
	done
	@cp $(filter %.lef,$(SLICE_VIEWS)) $(HANDOFF)/lef/ && cp $(filter %.lib,$(SLICE_VIEWS)) $(HANDOFF)/lib/
	@cp constraints/tde_top.flat.sdc constraints/tde_top.func.sdc constraints/tde_top.shift.sdc $(HANDOFF)/sdc/flat/
	@for view in $(HANDOFF_ROLES); do \
	  corner=$${view%%:*}; role=$${view##*:}; \
	  echo "handoff: tde_top $$role Liberty$$(test $$corner = SS && echo ' and LEF')"; \
	  $(call handoff_session,flow/handoff_views.tcl,tde_top,$$corner,$$role,func,constraints/tde_top.func.sdc,$(HANDOFF)/logs/tde_top_$$role.log); \
	done
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  echo "handoff: $$level $$mode constraints$$(test $$mode = func && echo ' and netlists')"; \
	  $(call handoff_session,flow/handoff.tcl,$$level,SS,slow,$$mode,constraints/$$level.$$mode.sdc,$(HANDOFF)/logs/$${level}_$$mode.log); \
	done; done
	@$(call layout_warnings,$(HANDOFF)/logs/*.log) || { echo "FAIL the constraints name objects that don't exist"; exit 1; }
	@echo "handoff: checking the views against each other"
	@$(call handoff_check,$(HANDOFF)) > $(HANDOFF)/logs/check.log 2>&1; status=$$?; cat $(HANDOFF)/logs/check.log; exit $$status
	@cd $(HANDOFF) && find gds lef lib verilog spef sdc -type f | sort | xargs sha256sum > manifest.txt
	@echo "handoff: $$(wc -l < $(HANDOFF)/manifest.txt) views in $(HANDOFF), listed in manifest.txt"

# The view check on views with one fault each: a top pin left out of the LEF, and the LEF's M8 blockage dropped
HANDOFF_FAULTS = $(HANDOFF)/logs/faults
handoff-faults:
	@test -s $(HANDOFF)/manifest.txt || { echo "FAIL no hand-off views in $(HANDOFF): run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_FAULTS)
	@for fault in pin blockage; do \
	  mkdir -p $(HANDOFF_FAULTS)/$$fault/lef && \
	  for folder in gds lib verilog spef sdc logs; do ln -s $(abspath $(HANDOFF))/$$folder $(HANDOFF_FAULTS)/$$fault/$$folder; done && \
	  cp $(HANDOFF)/lef/tde_slice.lef $(HANDOFF_FAULTS)/$$fault/lef/ || exit 1; \
	done
	@sed '/^  PIN core_clk$$/,/^  END core_clk$$/d' $(HANDOFF)/lef/tde_top.lef > $(HANDOFF_FAULTS)/pin/lef/tde_top.lef
	@sed '/^  OBS$$/,/^  END$$/{/^    LAYER M8 ;$$/{N;d}}' $(HANDOFF)/lef/tde_top.lef > $(HANDOFF_FAULTS)/blockage/lef/tde_top.lef
	@$(call expect_failure,hand-off LEF without the core_clk pin,$(call handoff_check,$(HANDOFF_FAULTS)/pin),$(HANDOFF_FAULTS)/pin.log)
	@grep -q '^FAIL tde_top: M4 pin names differ' $(HANDOFF_FAULTS)/pin.log || { echo "handoff-faults: the missing pin was not named"; exit 1; }
	@$(call expect_failure,hand-off LEF without its M8 blockage,$(call handoff_check,$(HANDOFF_FAULTS)/blockage),$(HANDOFF_FAULTS)/blockage.log)
	@grep -q '^FAIL tde_top: M8 shapes of the GDS lie outside' $(HANDOFF_FAULTS)/blockage.log || \
	  { echo "handoff-faults: the open M8 was not named"; exit 1; }
	@echo "handoff-faults: every fault was caught"
