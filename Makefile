# Transmit data engine build

include tools/tools.mk

BUILD := build
LEVELS := tde_slice tde_top
SLICE := $(BUILD)/flow_tde_slice
TOP := $(BUILD)/flow_tde_top
SLICE_VIEWS := $(SLICE)/views/tde_slice.lef $(foreach role,slow typical fast,$(SLICE)/views/tde_slice.$(role).lib)

# Sources
# A level's sources come from its design file; before that file lists them, every RTL file is read.
design_files = $(filter rtl/%,$(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))" 2>/dev/null))
ALL_RTL := rtl/tde_pkg.sv $(filter-out rtl/tde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL := $(or $(call design_files,designs/tde_slice.json),$(filter-out rtl/tde_top.sv,$(ALL_RTL)))
TOP_RTL := $(or $(call design_files,design.json),$(ALL_RTL))

# Macros and resets of each level
tde_slice_MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
tde_slice_RESETS := core_rst_n cfg_rst_n ring_rst_n
tde_slice_RTL = $(SLICE_RTL)
tde_slice_BLACKBOXES :=
tde_top_MACROS := fakeram_256x64
tde_top_RESETS := core_rst_n ring_rst_n
tde_top_RTL = $(TOP_RTL)
tde_top_BLACKBOXES := tde_slice
MACRO_LIBS = $(foreach macro,$(tde_slice_MACROS) $(tde_top_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# Rewrite an input stamp only when the inputs' contents change: $(call stamp,file,inputs,words)
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3) $(TOOL_VERSIONS)'; } | sha256sum > $(1).new && \
  { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

.PHONY: all synth-slice place-slice route-slice views-slice synth-top place-top route-top signoff ci-flow equivalence-slice early check-floorplan check-top check-floorplan-fault FORCE
all: place-slice

# Synthesis
define synthesis
$(BUILD)/flow_$(1)/synth.inputs: FORCE
	@$$(call stamp,$$@,$$($(1)_RTL) tools/synth.tcl constraints/$(1).func.sdc,$$($(1)_MACROS) $$($(1)_BLACKBOXES) $$($(1)_RESETS))
$(BUILD)/flow_$(1)/synth/netlist.v: $(BUILD)/flow_$(1)/synth.inputs
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/flow_$(1)/synth && mkdir -p $(BUILD)/flow_$(1)/synth
	@$$(call synthesize,$(1),$$($(1)_RTL),$$($(1)_BLACKBOXES),constraints/$(1).func.sdc,$$($(1)_MACROS),$$($(1)_RESETS),$(BUILD)/flow_$(1)/synth)
	@grep -h -E '^(cells|registers|area|worst slack)' $(BUILD)/flow_$(1)/synth/results.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# Layout stages, each from the checkpoint before it
STAGES := 2_1_floorplan:floorplan 2_2_scan:scan_swap 2_3_macros:macros 2_4_pins:pins 2_5_tapcells:tapcells 2_6_pdn:pdn \
  3_1_place_skeleton:global_place 3_2_scan_stitch:scan_stitch 3_3_place:place 3_4_detail_place:detail_place \
  4_1_clock_tree:clock_tree 5_1_global_route:global_route 5_2_detail_route:detail_route 6_1_fill:fill 6_final:final
FLOW_COMMON := flow/load.tcl flow/clock_root.tcl flow/report.tcl

define stage
$(BUILD)/flow_$(1)/$(3).inputs: $(2) $(5) FORCE
	@$$(call stamp,$$@,$(2) flow/$(4).tcl $(FLOW_COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc $(5),$(3) $(4))
$(BUILD)/flow_$(1)/$(3).odb: $(BUILD)/flow_$(1)/$(3).inputs
	@echo "layout: $(1) $(3)"
	@mkdir -p $(BUILD)/flow_$(1)/logs $(BUILD)/flow_$(1)/reports
	@FLOW_TOP=$(1) FLOW_SETTINGS=flow/settings/$(1).tcl FLOW_SCRIPTS=flow FLOW_SDC=constraints/$(1).func.sdc \
	  FLOW_INPUT=$(filter %.odb,$(2)) FLOW_NETLIST=$(filter %.v,$(2)) FLOW_OUTPUT=$$@ \
	  FLOW_NETLIST_OUT=$(BUILD)/flow_$(1)/$(3).v FLOW_REPORTS=$(BUILD)/flow_$(1)/reports \
	  $$(call layout,flow/$(4).tcl,$(BUILD)/flow_$(1)/logs/$(3).log)
endef
define stages
$(eval previous := $(BUILD)/flow_$(1)/synth/netlist.v)
$(foreach entry,$(STAGES),\
  $(eval $(call stage,$(1),$(previous),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(2)))\
  $(eval previous := $(BUILD)/flow_$(1)/$(word 1,$(subst :, ,$(entry))).odb))
endef
$(eval $(call stages,tde_slice,))
$(eval $(call stages,tde_top,$(SLICE_VIEWS)))

# Slice views for the top, from its routed layout, one corner a session
$(SLICE)/views.inputs: $(SLICE)/6_final.odb FORCE
	@$(call stamp,$@,$(SLICE)/6_final.odb $(SLICE)/6_final.spef flow/views.tcl flow/load.tcl flow/settings/tde_slice.tcl constraints/tde_slice.func.sdc,views)
$(SLICE_VIEWS) &: $(SLICE)/views.inputs
	@mkdir -p $(SLICE)/views
	@for view in SS:slow TT:typical FF:fast; do \
	  echo "views: tde_slice $${view##*:}"; \
	  FLOW_TOP=tde_slice FLOW_SETTINGS=flow/settings/tde_slice.tcl FLOW_SCRIPTS=flow FLOW_INPUT=$(SLICE)/6_final.odb \
	  FLOW_SDC=constraints/tde_slice.func.sdc FLOW_VIEWS=$(SLICE)/views FLOW_CORNER=$${view%%:*} FLOW_ROLE=$${view##*:} \
	  $(call layout,flow/views.tcl,$(SLICE)/logs/views_$${view##*:}.log); done

# GDS of each level: the routed DEF with the kit's cells, the slices' GDS at the top
# The SRAMs have no layout in the kit, so they stay black boxes that signoff takes as their LEF pins.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
tde_slice_BLOCK_GDS :=
tde_top_BLOCK_GDS := tde_slice:$(SLICE)/6_final.gds
tde_top_BLOCK_LEFS := $(SLICE)/views/tde_slice.lef
define gds
$(BUILD)/flow_$(1)/6_final.gds.inputs: $(BUILD)/flow_$(1)/6_final.odb $(foreach block,$($(1)_BLOCK_GDS),$(lastword $(subst :, ,$(block)))) FORCE
	@$$(call stamp,$$@,$(BUILD)/flow_$(1)/6_final.def flow/merge_gds.py $($(1)_BLOCK_LEFS) $(foreach block,$($(1)_BLOCK_GDS),$(lastword $(subst :, ,$(block)))),gds)
$(BUILD)/flow_$(1)/6_final.gds: $(BUILD)/flow_$(1)/6_final.gds.inputs
	@echo "gds: $(1)"
	@python3 flow/merge_gds.py --def $(BUILD)/flow_$(1)/6_final.def --top $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach macro,$($(1)_MACROS),$(KIT_DIR)/lef/$(macro).lef) $($(1)_BLOCK_LEFS) --cells $(KIT_GDS) \
	  $(foreach block,$($(1)_BLOCK_GDS),--block $(subst :, ,$(block))) --allow-empty 'fakeram.*' --out $$@ \
	  > $(BUILD)/flow_$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/flow_$(1)/logs/gds.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call gds,$(level))))

# Pictures
%.png: %.def flow/picture.tcl
	@PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef) $(wildcard $(SLICE)/views/tde_slice.lef)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $*.picture.log 2>&1
	@echo "picture: $@"

# Level targets
synth-slice: $(SLICE)/synth/netlist.v
place-slice: $(SLICE)/3_4_detail_place.odb $(SLICE)/3_4_detail_place.png
	@tail -3 $(SLICE)/logs/3_4_detail_place.log
route-slice: $(SLICE)/6_final.gds $(SLICE)/6_final.png
	@grep -E '^(final|worst|tns|Design)' $(SLICE)/logs/6_final.log
views-slice: $(SLICE_VIEWS)
synth-top: $(TOP)/synth/netlist.v
place-top: $(TOP)/3_4_detail_place.odb $(TOP)/3_4_detail_place.png
	@tail -3 $(TOP)/logs/3_4_detail_place.log
route-top: $(TOP)/6_final.gds $(TOP)/6_final.png
	@grep -E '^(final|worst|tns|Design)' $(TOP)/logs/6_final.log

# Layout checks on a placed level: $(call check_layout,level,checkpoint,fault case)
check_layout = FLOW_TOP=$(1) FLOW_SETTINGS=flow/settings/$(1).tcl FLOW_SCRIPTS=flow FLOW_INPUT=$(2) FLOW_CASE=$(3) FLOW_SDC=constraints/$(1).func.sdc \
  FLOW_LIMITS=signoff/$(1).limits.toml FLOW_REPORTS=$(BUILD)/flow_$(1)/reports
check-floorplan: $(SLICE)/3_3_place.odb
	@$(call check_layout,tde_slice,$<,) $(call layout,flow/check_layout.tcl,$(SLICE)/logs/check_layout.log)
	@grep '^check:' $(SLICE)/logs/check_layout.log
check-top: $(TOP)/3_3_place.odb
	@$(call check_layout,tde_top,$<,) $(call layout,flow/check_layout.tcl,$(TOP)/logs/check_layout.log)
	@grep '^check:' $(TOP)/logs/check_layout.log
check-floorplan-fault: $(SLICE)/3_3_place.odb
	@if $(call check_layout,tde_slice,$<,tests/cases/slice_bad_floorplan.tcl) \
	    $(call layout_status,flow/check_layout.tcl,$(SLICE)/logs/check_fault.log); then \
	  echo "check: the bad floorplan passed"; exit 1; fi
	@grep '^check: FAIL' $(SLICE)/logs/check_fault.log
	@echo "check: the bad floorplan was caught"

# Continuous integration: the slice through global placement
ci-flow: check-floorplan check-floorplan-fault
	@$(call layout_warnings,$(SLICE)/logs/3_3_place.log $(SLICE)/logs/check_layout.log)
	@echo "ci-flow: passed"

# Equivalence of the placed slice with its RTL
equivalence-slice: $(SLICE)/3_3_place.odb
	@$(call prove,tde_slice,$(SLICE_RTL),$(SLICE)/3_3_place.odb,scan_out,core_clk ring_clk,$(tde_slice_RESETS),$(SLICE))

# Constraints and taps of each level before routing
early: $(SLICE)/3_3_place.odb $(TOP)/synth/netlist.v
	signoff run signoff/tde_slice.toml --early $(SLICE)/3_3_place.def
	signoff run signoff/tde_top.toml --early $(if $(wildcard $(TOP)/3_3_place.def),$(TOP)/3_3_place.def,$(TOP)/synth/netlist.v)

FORCE:

# Sign-off checks of the sources, each in a folder of its own
SIGNOFF_OUT := $(BUILD)/signoff_runs
# The slice is tested where it stands, by the top's bench, so its own step checks only its design file.
bench-slice:
	signoff run signoff/tde_slice.toml --only lock,design --out $(SIGNOFF_OUT)/tde_slice_bench
bench-top:
	signoff run signoff/tde_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/tde_top_bench -j $(THREADS)
mutants:
	signoff run signoff/tde_top.toml --only mutants --out $(SIGNOFF_OUT)/tde_top_mutants -j $(MUTANT_THREADS)

# Sign-off of every level, the slice first, because the top's checks of its levels and power read the slice's run
# The top runs even where the slice fails, so that one call reports both levels. The project's own checks of the
# targets that the sign-off does not measure run beside the slice's sign-off on the same layouts. The power traces
# run there too, but their judgement and the IR check read both sign-off runs, so they come last.
OWN_CHECKS := check-power-runs check-flat-timing check-scan check-x check-targets check-throughput
.PHONY: own-checks
own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	exit $$status
signoff: $(SLICE)/6_final.gds $(SLICE_VIEWS) $(TOP)/6_final.gds
	@mkdir -p $(BUILD)/checks; status=0; \
	echo "signoff: own checks beside the slice's sign-off, log in $(BUILD)/checks/own_checks.log"; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/checks/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/tde_slice.toml --out $(BUILD)/signoff/tde_slice -j $(THREADS) --record || status=1; \
	signoff run signoff/tde_top.toml --out $(BUILD)/signoff/tde_top -j $(THREADS) --record || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/checks/own_checks.log; \
	$(MAKE) --no-print-directory check-power-judge || { echo "signoff: check-power failed"; status=1; }; \
	$(MAKE) --no-print-directory check-ir || { echo "signoff: check-ir failed"; status=1; }; \
	exit $$status

# Continuous integration: every step runs, and the summary line counts them
# The mutants run beside the other steps on cores of their own, and their log follows the others.
CI_STEPS := bench-slice bench-top ci-flow equivalence-slice early
CI_LOG := $(BUILD)/ci
MUTANT_THREADS := 6
.PHONY: ci bench-slice bench-top mutants
ci:
	@mkdir -p $(CI_LOG); passed=0; failed=0; \
	echo "ci: mutants, beside the other steps"; \
	$(MAKE) --no-print-directory mutants > $(CI_LOG)/mutants.log 2>&1 & mutants=$$!; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: waiting for mutants"; \
	if wait $$mutants; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: mutants failed"; fi; \
	cat $(CI_LOG)/mutants.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Checks of targets outside the sign-off
include tests/checks.mk

# Hand-off views and the reports of timing, clocks, the clock tree and hold buffers, power and drop for idle, one slice and full load
include flow/handoff.mk
include tests/reports_timing.mk
include tests/reports_tree.mk
include tests/reports_power.mk
.PHONY: reports
reports: reports-timing reports-clock reports-tree reports-power reports-ir

# Pictures for the documents, drawn from each level's routed DEF
doc/images/%.png: $(BUILD)/flow_%/6_final.def flow/picture.tcl
	@mkdir -p doc/images
	@PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1400 PICTURE_LEFS="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef) $(wildcard $(SLICE)/views/tde_slice.lef)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/picture_$*.log 2>&1
	@echo "picture: $@"
pictures: doc/images/tde_slice.png doc/images/tde_top.png
.PHONY: pictures
.PRECIOUS: %.def
