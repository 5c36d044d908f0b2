# Checks of targets outside the sign-off

CHECKS := $(BUILD)/checks
export PYTHONDONTWRITEBYTECODE := 1
KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef) $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef)
SCAN_CYCLES := 600

# Latest layout of a level: the final one once it exists
latest = $(firstword $(wildcard $(BUILD)/flow_$(1)/6_final.$(2)) $(BUILD)/flow_$(1)/3_4_detail_place.$(2))
SLICE_NETLIST = $(call latest,tde_slice,v)
TOP_NETLIST = $(call latest,tde_top,v)

# The kit ships models of its RVT cells only, so other thresholds simulate as their RVT twins.
rvt_models = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1)

.PHONY: check-scan check-scan-slice check-scan-top check-x check-targets check-faults
check-scan: check-scan-slice check-scan-top

# Shift through every slice chain
check-scan-slice:
	@mkdir -p $(CHECKS)/scan_slice
	@echo "check-scan: slice netlist $(SLICE_NETLIST)"
	@python3 tests/scan_chains.py trace --netlist $(SLICE_NETLIST) --out $(CHECKS)/scan_slice/chains.tsv \
	  --header $(CHECKS)/scan_slice/chains.svh
	@$(call rvt_models,$(SLICE_NETLIST)) > $(CHECKS)/scan_slice/netlist.v
	@echo "check-scan: building the slice shift bench"
	@$(call netlist_bench,scan_tb,$(CHECKS)/scan_slice/chains.svh tests/scan_tb.sv tests/cell_models.v $(CHECKS)/scan_slice/netlist.v $(KIT_CELL_MODELS) $(wildcard models/*.sv),\
	  SCAN_TOP=tde_slice SCAN_CYCLES=$(SCAN_CYCLES),$(CHECKS)/scan_slice)
	@$(call netlist_run,$(CHECKS)/scan_slice)
	@python3 tests/scan_chains.py compare --chains $(CHECKS)/scan_slice/chains.tsv --log $(CHECKS)/scan_slice/sim.log

# Shift through every chain of the top with its four slices
check-scan-top:
	@mkdir -p $(CHECKS)/scan_top
	@echo "check-scan: top netlist $(TOP_NETLIST) with slice netlist $(SLICE_NETLIST)"
	@python3 tests/scan_chains.py trace --netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) --out $(CHECKS)/scan_top/chains.tsv \
	  --header $(CHECKS)/scan_top/chains.svh
	@$(call rvt_models,$(TOP_NETLIST) $(SLICE_NETLIST)) > $(CHECKS)/scan_top/netlist.v
	@echo "check-scan: building the top shift bench"
	@$(call netlist_bench,scan_tb,$(CHECKS)/scan_top/chains.svh tests/scan_tb.sv tests/cell_models.v $(CHECKS)/scan_top/netlist.v $(KIT_CELL_MODELS) $(wildcard models/*.sv),\
	  SCAN_TOP=tde_top SCAN_CYCLES=$(SCAN_CYCLES),$(CHECKS)/scan_top)
	@$(call netlist_run,$(CHECKS)/scan_top)
	@python3 tests/scan_chains.py compare --chains $(CHECKS)/scan_top/chains.tsv --log $(CHECKS)/scan_top/sim.log

# Four-state run of the RTL with every output known after reset
# The bench's own runs have two states, so this run alone can see an unknown control output. X_PLUSARGS plants a
# fault (+inject=unknown) or leaves the resets unknown (+reset=none).
X_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tests/x_check_tb.sv
X_PLUSARGS :=
check-x:
	@mkdir -p $(CHECKS)/x_check
	@printf '%s\n' $(abspath $(X_FILES)) > $(CHECKS)/x_check/files.f
	@echo "check-x: four-state run of x_check_tb$(if $(X_PLUSARGS), with $(X_PLUSARGS))"
	@$(call four_state_run,x_check_tb,$(CHECKS)/x_check/files.f,$(CHECKS)/x_check,$(X_PLUSARGS)) || { tail -20 $(CHECKS)/x_check/sim.log; echo "FAIL the four-state run failed"; exit 1; }
	@grep '^x check:' $(CHECKS)/x_check/sim.log
	@grep -q '^X CHECK PASS' $(CHECKS)/x_check/sim.log || { echo "FAIL no pass line in the four-state run"; exit 1; }
	@echo "check-x: passed"

# Targets of each level from its netlists, layout and bench activity
BENCH_FILES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
check-targets: check-gating check-threshold check-utilization check-channels check-enables
.PHONY: check-gating check-threshold check-utilization check-channels check-enables check-enables-build
check-gating:
	@python3 tests/check_targets.py gating --level slice --registers $(SLICE)/synth/registers.tsv --netlist $(SLICE_NETLIST)
	@python3 tests/check_targets.py gating --level top --registers $(TOP)/synth/registers.tsv --netlist $(TOP_NETLIST)
check-threshold:
	@python3 tests/check_targets.py threshold --netlist $(SLICE)/synth/netlist.v $(SLICE_NETLIST) $(TOP)/synth/netlist.v $(TOP_NETLIST)
check-utilization:
	@python3 tests/check_targets.py utilization --def $(call latest,tde_slice,def) --lef $(KIT_LEFS)
check-channels:
	@python3 tests/check_targets.py channels --def $(call latest,tde_top,def) --lef $(SLICE)/views/tde_slice.lef
check-enables-build:
	@mkdir -p $(CHECKS)/enables
	@echo "check-targets: building the traced bench"
	@$(call traced_bench,tde_tb,$(abspath tests/cell_models.v $(BENCH_FILES)),$(abspath tb),$(CHECKS)/enables)
check-enables: check-enables-build
	@for run in idle one_slice; do \
	  echo "check-targets: bench run $$run, traced at the macro enables"; \
	  $(call traced_run,$(CHECKS)/enables,+test=$$run,$(CHECKS)/enables/$$run.vcd,$(CHECKS)/enables/$$run.log); \
	done
	@python3 tests/check_targets.py enables --run idle --vcd $(CHECKS)/enables/idle.vcd --log $(CHECKS)/enables/idle.log
	@python3 tests/check_targets.py enables --run one_slice --active 0 --vcd $(CHECKS)/enables/one_slice.vcd --log $(CHECKS)/enables/one_slice.log

# Flat timing of the engine from both levels' final netlists and parasitics, one corner a session
FLAT := $(CHECKS)/flat
FLAT_INPUTS := $(SLICE)/6_final.v $(SLICE)/6_final.spef $(TOP)/6_final.v $(TOP)/6_final.spef
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF
# $(call flat_session,mode,corner,constraints,folder)
flat_session = mkdir -p $(4) && FLOW_INPUT= FLOW_CORNER=$(2) FLAT_MODE=$(1) FLAT_SDC=$(3) FLAT_REPORTS=$(4) \
  FLAT_SLICE_NETLIST=$(SLICE)/6_final.v FLAT_SLICE_SPEF=$(SLICE)/6_final.spef \
  FLAT_TOP_NETLIST=$(TOP)/6_final.v FLAT_TOP_SPEF=$(TOP)/6_final.spef \
  $(call layout,tests/flat_timing.tcl,$(4)/session.log)
flat_inputs = for file in $(FLAT_INPUTS); do test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; done

# The sessions only read the layout, so they keep to the checks' share of the threads.
.PHONY: check-flat-timing
check-flat-timing: THREADS = $(CHECK_THREADS)
check-flat-timing:
	@$(flat_inputs)
	@rm -rf $(FLAT)
	@for session in $(FLAT_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  echo "check-flat-timing: $$mode at $$corner"; \
	  $(call flat_session,$$mode,$$corner,constraints/tde_top.flat.sdc,$(FLAT)/$${mode}_$$corner); \
	done
	@$(call layout_warnings,$(FLAT)/*/session.log) || { echo "FAIL the constraints name objects that don't exist"; exit 1; }
	@python3 tests/flat_timing.py --reports $(FLAT) --inputs $(FLAT_INPUTS) \
	  --sessions $(foreach session,$(FLAT_SESSIONS),$(subst :,_,$(session))) > $(FLAT)/summary.txt; \
	  status=$$?; cat $(FLAT)/summary.txt; exit $$status

# Standard-cell power of the idle and one-slice windows against the sign-off's full load
# Before a level is placed its synthesized netlist stands in, and parasitics are read only when both levels are final.
# Full load is the workload's steady window, which the sign-off also takes, and this check's figures for it must
# agree with each level's sign-off of the same layout.
POWER := $(CHECKS)/power
POWER_RUNS := workload idle one_slice
SIGNOFF_RUNS := $(BUILD)/signoff
POWER_BENCH := rtl/tde_pkg.sv $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
power_netlist = $(firstword $(wildcard $(BUILD)/flow_$(1)/6_final.v $(BUILD)/flow_$(1)/3_4_detail_place.v) $(BUILD)/flow_$(1)/synth/netlist.v)
POWER_SLICE_NETLIST = $(call power_netlist,tde_slice)
POWER_TOP_NETLIST = $(call power_netlist,tde_top)
power_final = $(and $(filter %/6_final.v,$(POWER_SLICE_NETLIST)),$(filter %/6_final.v,$(POWER_TOP_NETLIST)))
power_timer = POWER_SLICE_NETLIST=$(POWER)/levels/tde_slice.v POWER_TOP_NETLIST=$(POWER)/levels/tde_top.v \
  POWER_SLICE_SPEF=$(if $(power_final),$(POWER)/levels/tde_slice.spef) POWER_TOP_SPEF=$(if $(power_final),$(POWER)/levels/tde_top.spef) \
  POWER_SDC=constraints/tde_top.func.sdc POWER_SCOPE=TOP/tde_tb/dut POWER_VCD=$(1)/window.vcd POWER_OUT=$(1) \
  $(call analysis,tests/power.tcl,$(1)/timer.log)

.PHONY: check-power check-power-build check-power-runs check-power-judge check-ir
check-power-build: $(POWER)/full/obj/bench $(POWER)/obj/bench
$(POWER)/bench.inputs: FORCE
	@mkdir -p $(POWER)
	@$(call stamp,$@,$(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) $(POWER_BENCH) tests/cell_models.v tests/power_cells.v \
	  $(wildcard models/*.sv),power bench)
# Copy the levels that are simulated, so that the timer reads the same ones while a new layout is written.
$(POWER)/netlist.v: $(POWER)/bench.inputs
	@echo "check-power: top netlist $(POWER_TOP_NETLIST) with slice netlist $(POWER_SLICE_NETLIST)"
	@rm -rf $(POWER)/levels && mkdir -p $(POWER)/levels
	@cp $(POWER_TOP_NETLIST) $(POWER)/levels/tde_top.v && cp $(POWER_SLICE_NETLIST) $(POWER)/levels/tde_slice.v
	@$(if $(power_final),cp $(TOP)/6_final.spef $(POWER)/levels/tde_top.spef && cp $(SLICE)/6_final.spef $(POWER)/levels/tde_slice.spef)
	@$(if $(power_final),cp $(TOP)/6_final.odb $(POWER)/levels/tde_top.odb && cp $(SLICE)/6_final.odb $(POWER)/levels/tde_slice.odb \
	  && cp $(TOP)/reports/bumps.toml $(POWER)/levels/bumps.toml && sha256sum $(TOP)/6_final.def $(SLICE)/6_final.def > $(POWER)/levels/layouts.sha256)
	@$(call rvt_models,$(POWER)/levels/tde_top.v $(POWER)/levels/tde_slice.v) | python3 tests/check_targets.py trace-names > $@
$(POWER)/full/obj/bench: $(POWER)/netlist.v
	@mkdir -p $(POWER)/full
	@echo "check-power: building the untraced netlist bench"
	@$(call netlist_bench,tde_tb,-I$(abspath tb) $(abspath $(POWER_BENCH) tests/cell_models.v tests/power_cells.v $(wildcard models/*.sv)) \
	  $(POWER)/netlist.v $(KIT_CELL_MODELS),,$(POWER)/full)
$(POWER)/obj/bench: $(POWER)/netlist.v tests/window_main.cpp
	@echo "check-power: building the traced netlist bench"
	@$(call window_bench,tde_tb,$(abspath $(POWER_BENCH) tests/cell_models.v tests/power_cells.v $(wildcard models/*.sv)) \
	  $(POWER)/netlist.v $(KIT_CELL_MODELS),$(abspath tb),$(POWER))

# Each test runs whole and untraced for its window and its checks, then traced over that window alone.
check-power: check-power-runs
	@$(MAKE) --no-print-directory check-power-judge
check-power-runs: $(POWER)/full/obj/bench $(POWER)/obj/bench
	@for run in $(POWER_RUNS); do \
	  rm -rf $(POWER)/$$run && mkdir -p $(POWER)/$$run; \
	  echo "check-power: bench run $$run, untraced, for its power window"; \
	  $(call window_run,$(POWER)/full,+test=$$run,$(POWER)/$$run/window.log); \
	  window=$$(python3 tests/check_targets.py window --log $(POWER)/$$run/window.log) || { echo "$$window"; exit 1; }; \
	  echo "check-power: bench run $$run, traced over $$window"; \
	  $(call window_run,$(POWER),+test=$$run $$window +stop_after_ns=100 +vcd=$(POWER)/$$run/sim.vcd,$(POWER)/$$run/bench.log); \
	  python3 tests/check_targets.py vcd-names --vcd $(POWER)/$$run/sim.vcd --out $(POWER)/$$run/window.vcd || exit 1; \
	  rm -f $(POWER)/$$run/sim.vcd; \
	  echo "check-power: power of the $$run trace at the typical corner"; \
	  $(call power_timer,$(POWER)/$$run); \
	  rm -f $(POWER)/$$run/window.vcd; \
	done

# Judge the traced runs against the sign-off, once both levels' sign-off runs are there
check-power-judge:
	@python3 tests/check_targets.py power --full $(POWER)/workload --idle $(POWER)/idle --one-slice $(POWER)/one_slice \
	  --layouts $(POWER)/levels/layouts.sha256 --signoff-slice $(SIGNOFF_RUNS)/tde_slice --signoff-top $(SIGNOFF_RUNS)/tde_top

# Static IR drop of both levels at 1.25 times full load, from each level's sign-off run at the workload's power
check-ir:
	@python3 tests/check_targets.py ir --slice-run $(SIGNOFF_RUNS)/tde_slice --top-run $(SIGNOFF_RUNS)/tde_top

# Planted faults of the RTL bench, each in the run where its check acts, after every run has passed without one
# The cell models stand in for the kit's clock gate, as in the traced bench. The slice clock watch is bound into
# this bench alone, so every run here also checks when each slice clock runs.
BENCH_FAULTS := $(CHECKS)/bench_faults
GATE_WATCH := tb/tde_gate_watch.sv
bench_faults = python3 tests/bench_faults.py --design design.json --bench tb --jobs $(CHECK_THREADS) \
  --command '$(call rtl_run,$(BENCH_FAULTS))' --list $(1) --folder $(2)

.PHONY: check-bench-faults
$(BENCH_FAULTS)/bench.inputs: FORCE
	@mkdir -p $(BENCH_FAULTS)
	@$(call stamp,$@,tests/cell_models.v $(BENCH_FILES) $(GATE_WATCH) $(wildcard tb/*.svh),RTL bench)
$(BENCH_FAULTS)/obj/bench: $(BENCH_FAULTS)/bench.inputs
	@echo "check-bench-faults: building the RTL bench with the slice clock watch"
	@$(call rtl_bench,tde_tb,$(abspath tests/cell_models.v $(BENCH_FILES) $(GATE_WATCH)),$(abspath tb),$(BENCH_FAULTS))
check-bench-faults: $(BENCH_FAULTS)/obj/bench
	@rm -rf $(BENCH_FAULTS)/clean $(BENCH_FAULTS)/faults
	@$(call bench_faults,tests/bench_faults.txt,$(BENCH_FAULTS)) --clean-runs --complete

# Each check on its bad input must fail: $(call expect_failure,name,command,log)
expect_failure = if ( $(2) ) > $(3) 2>&1; then echo "check-faults: $(1) passed a bad input"; exit 1; fi; \
  grep -q '^FAIL\|ERROR\|X CHECK FAIL' $(3) || { tail -5 $(3); echo "check-faults: $(1) failed without a finding"; exit 1; }; \
  echo "check-faults: $(1) caught: $$(grep -m1 '^FAIL\|ERROR' $(3))"

FAULTS := $(CHECKS)/faults
power_case = --full tests/cases/power_idle_high/workload --idle tests/cases/power_idle_high/idle \
  --one-slice tests/cases/power_idle_high/one_slice --layouts tests/cases/power_idle_high/layouts.sha256 \
  --signoff-slice tests/cases/power_idle_high/signoff/tde_slice --signoff-top tests/cases/power_idle_high/signoff/tde_top
check-faults: THREADS = $(CHECK_THREADS)
check-faults: $(BENCH_FAULTS)/obj/bench
	@mkdir -p $(FAULTS)/scan_enable
	@$(call expect_failure,scan chain over 500 and across domains,\
	  python3 tests/scan_chains.py trace --netlist tests/cases/scan_long_chain.v --out $(FAULTS)/long_chain.tsv --header $(FAULTS)/long_chain.svh,$(FAULTS)/scan_long_chain.log)
	@python3 tests/scan_chains.py trace --netlist tests/cases/scan_broken_enable.v --out $(FAULTS)/scan_enable/chains.tsv \
	  --header $(FAULTS)/scan_enable/chains.svh > $(FAULTS)/scan_enable/trace.log
	@$(call netlist_bench,scan_tb,$(FAULTS)/scan_enable/chains.svh tests/scan_tb.sv tests/cell_models.v tests/cases/scan_broken_enable.v $(KIT_CELL_MODELS),\
	  SCAN_TOP=scan_case SCAN_CYCLES=$(SCAN_CYCLES),$(FAULTS)/scan_enable)
	@$(call expect_failure,scan shift with a flop off scan_en,\
	  $(FAULTS)/scan_enable/obj/bench > $(FAULTS)/scan_enable/sim.log && \
	  python3 tests/scan_chains.py compare --chains $(FAULTS)/scan_enable/chains.tsv --log $(FAULTS)/scan_enable/sim.log,$(FAULTS)/scan_enable.log)
	@mkdir -p $(FAULTS)/x_check
	@printf '%s\n' $(abspath $(X_FILES)) > $(FAULTS)/x_check/files.f
	@$(call expect_failure,unknown outputs without a reset,\
	  $(call four_state_run,x_check_tb,$(FAULTS)/x_check/files.f,$(FAULTS)/x_check,+reset=none) ; \
	  grep -m12 'x check' $(FAULTS)/x_check/sim.log ; grep -q '^X CHECK PASS' $(FAULTS)/x_check/sim.log,$(FAULTS)/x_check.log)
	@$(call expect_failure,unknown control output planted after reset,\
	  $(MAKE) --no-print-directory check-x CHECKS=$(FAULTS)/unknown X_PLUSARGS=+inject=unknown,$(FAULTS)/x_check_unknown.log)
	@$(call expect_failure,gated share in synthesis,\
	  python3 tests/check_targets.py gating --level case --registers tests/cases/registers_few_gated.tsv,$(FAULTS)/gating_registers.log)
	@$(call expect_failure,gated share in a netlist without gates,\
	  python3 tests/check_targets.py gating --level case --netlist tests/cases/scan_long_chain.v,$(FAULTS)/gating_netlist.log)
	@$(call expect_failure,SLVT share,\
	  python3 tests/check_targets.py threshold --netlist tests/cases/slvt_heavy.v,$(FAULTS)/threshold.log)
	@$(call expect_failure,slice utilization,\
	  python3 tests/check_targets.py utilization --def tests/cases/slice_sparse.def --lef $(KIT_LEFS),$(FAULTS)/utilization.log)
	@$(call expect_failure,channel between the slices,\
	  python3 tests/check_targets.py channels --def tests/cases/top_wide_channel.def --lef $(SLICE)/views/tde_slice.lef,$(FAULTS)/channels.log)
	@$(call expect_failure,macro enable in the idle window,\
	  python3 tests/check_targets.py enables --run idle --macros 2 --vcd tests/cases/idle_enable_high.vcd \
	  --log tests/cases/idle_enable_high.log,$(FAULTS)/idle_enable.log)
	@$(call expect_failure,macro enable of an idle slice,\
	  python3 tests/check_targets.py enables --run one_slice --active 0 --macros 3 --vcd tests/cases/one_slice_idle_enable.vcd \
	  --log tests/cases/one_slice_idle_enable.log,$(FAULTS)/one_slice_enable.log)
	@rm -rf $(FAULTS)/bench_faults
	@$(call expect_failure,bench fault in a run where it never acts,\
	  $(call bench_faults,tests/cases/bench_fault_wrong_run.txt,$(FAULTS)/bench_faults),$(FAULTS)/bench_faults.log)
	@$(flat_inputs)
	@rm -rf $(FAULTS)/flat
	@$(call expect_failure,flat timing with a faster core clock,\
	  $(call flat_session,func,SS,tests/cases/flat_fast_clock.sdc,$(FAULTS)/flat/func_SS) && \
	  python3 tests/flat_timing.py --reports $(FAULTS)/flat --sessions func_SS,$(FAULTS)/flat_timing.log)
	@grep -q '^FAIL func_SS: negative setup slack' $(FAULTS)/flat_timing.log || \
	  { echo "check-faults: flat timing failed, but not on the faster clock"; exit 1; }
	@$(call expect_failure,idle power against full load,\
	  python3 tests/check_targets.py power $(power_case),$(FAULTS)/power.log)
	@$(call expect_failure,full-load power apart from the sign-off,\
	  python3 tests/check_targets.py power $(power_case) --signoff-top tests/cases/power_signoff_apart/tde_top --idle-limit 100,$(FAULTS)/power_signoff.log)
	@$(call expect_failure,IR drop of both levels,\
	  python3 tests/check_targets.py ir --slice-run tests/cases/ir_top_high/tde_slice --top-run tests/cases/ir_top_high/tde_top,$(FAULTS)/ir.log)
	@$(call expect_failure,IR drop without the top's run,\
	  python3 tests/check_targets.py ir --slice-run tests/cases/ir_top_high/tde_slice --top-run tests/cases/ir_top_high/missing,$(FAULTS)/ir_missing.log)
	@echo "check-faults: every check failed on its bad input"

# Throughput of the sustained workload over many seeds and windows
# The bench's own workload run measures one seed over 12,000 cycles. This check runs the same test at seeds 1 to 64
# over that window and at seeds 1 to 16 over 40,000 cycles, with unknown initial values as the sign-off builds the
# bench, and every run must reach 31.68 bytes a cycle. A run that prints no figure fails the check.
THROUGHPUT := $(CHECKS)/throughput
THROUGHPUT_RUNS := 80
.PHONY: check-throughput
$(THROUGHPUT)/bench.inputs: FORCE
	@mkdir -p $(THROUGHPUT)
	@$(call stamp,$@,tests/cell_models.v $(BENCH_FILES) $(wildcard tb/*.svh),throughput bench)
$(THROUGHPUT)/obj/bench: $(THROUGHPUT)/bench.inputs
	@echo "check-throughput: building the RTL bench"
	@timeout 3600 $(VERILATOR) --binary --timing -O2 -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --x-assign unique --top-module tde_tb -I$(abspath tb) -Mdir $(THROUGHPUT)/obj -o bench \
	  $(abspath tests/cell_models.v $(BENCH_FILES)) > $(THROUGHPUT)/build.log 2>&1 \
	  || { tail -20 $(THROUGHPUT)/build.log; echo "FAIL the throughput bench did not build"; exit 1; }
check-throughput: $(THROUGHPUT)/obj/bench
	@rm -rf $(THROUGHPUT)/logs && mkdir -p $(THROUGHPUT)/logs
	@echo "check-throughput: $(THROUGHPUT_RUNS) workload runs on $(CHECK_THREADS) threads"
	@{ for s in $$(seq 1 64); do echo "w12k_s$$s +seed=$$s"; done; \
	   for s in $$(seq 1 16); do echo "w40k_s$$s +seed=$$s +window=40000"; done; } | \
	  xargs -P $(CHECK_THREADS) -L1 sh -c 'timeout 600 $(THROUGHPUT)/obj/bench +verilator+seed+1 +test=workload "$$@" +period_ns=1 \
	  > $(THROUGHPUT)/logs/$$0.log 2>&1; true'
	@python3 tests/throughput.py --logs $(THROUGHPUT)/logs --expect $(THROUGHPUT_RUNS) --summary $(THROUGHPUT)/summary.txt

# Survey of further seeds, a report rather than a check
# Seeds 65 to 264 run over 12,000 cycles, and each seed that reads below the floor runs again over 40,000 cycles, so
# that a short dip can be told from a lower steady rate. The summary's verdict is printed, and make goes on.
THROUGHPUT_SURVEY := $(CHECKS)/throughput_survey
.PHONY: throughput-survey
throughput-survey: $(THROUGHPUT)/obj/bench
	@rm -rf $(THROUGHPUT_SURVEY) && mkdir -p $(THROUGHPUT_SURVEY)/short $(THROUGHPUT_SURVEY)/long
	@echo "throughput-survey: seeds 65 to 264 over 12,000 cycles on $(CHECK_THREADS) threads"
	@seq 65 264 | xargs -P $(CHECK_THREADS) -I{} sh -c 'timeout 600 $(THROUGHPUT)/obj/bench +verilator+seed+1 +test=workload \
	  +seed={} +period_ns=1 > $(THROUGHPUT_SURVEY)/short/w12k_s{}.log 2>&1; true'
	@python3 tests/throughput.py --logs $(THROUGHPUT_SURVEY)/short --expect 200 --summary $(THROUGHPUT_SURVEY)/short.txt; true
	@awk '$$2 != "-" && $$2 < 31.68 && $$1 ~ /^w12k_s/ { sub("w12k_s", "", $$1); print $$1 }' $(THROUGHPUT_SURVEY)/short.txt \
	  > $(THROUGHPUT_SURVEY)/below.txt
	@echo "throughput-survey: $$(wc -l < $(THROUGHPUT_SURVEY)/below.txt) seeds again over 40,000 cycles"
	@xargs -P $(CHECK_THREADS) -I{} sh -c 'timeout 900 $(THROUGHPUT)/obj/bench +verilator+seed+1 +test=workload +seed={} \
	  +window=40000 +period_ns=1 > $(THROUGHPUT_SURVEY)/long/w40k_s{}.log 2>&1; true' < $(THROUGHPUT_SURVEY)/below.txt
	@if [ -s $(THROUGHPUT_SURVEY)/below.txt ]; then python3 tests/throughput.py --logs $(THROUGHPUT_SURVEY)/long \
	  --expect $$(wc -l < $(THROUGHPUT_SURVEY)/below.txt) --summary $(THROUGHPUT_SURVEY)/long.txt; fi; true
