# Tool commands

THREADS := 8
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done)

# Kit libraries at the slow corner, kit cells first because the first sets the units
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach vt,R L,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib))

# Synthesis: $(call synthesize,top,sources,black boxes,constraints,macros,resets,folder)
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(abspath $(2))' SYNTH_BLACKBOXES='$(3)' SYNTH_SDC='$(abspath $(4))' \
  SYNTH_MACROS='$(5)' SYNTH_RESETS='$(6)' SYNTH_OUT='$(abspath $(7))' SYNTH_THREADS=$(THREADS) \
  $(SYNTH_TOOL) tools/synth.tcl > $(7)/synth.log 2>&1 || { tail -20 $(7)/synth.log; exit 1; }

# Layout step: $(call layout,script,log); layout_status leaves the exit status to the caller
layout_status = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
layout = $(layout_status) || { tail -20 $(2); exit 1; }

# Layout messages that fail a constrained flow: an SDC that names objects that don't exist, or an exception that matches nothing
define layout_warnings
! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)
endef

# Equivalence of a layout with the RTL: $(call prove,top,sources,checkpoint,removed ports,clocks,resets,folder)
# The checker refuses inputs behind a symbolic link or in its own folder, so it runs in the real folder with the inputs one below.
# The reference holds x where the RTL leaves a value open (its findings list them), so an x of the RTL may take any value.
define prove
mkdir -p $(7)/proof
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(KIT_LIBS) $(MACRO_LIBS),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
  --findings $(7)/proof/findings.txt -o $(7)/proof/reference.v $(abspath $(2)) > $(7)/proof/reference.log 2>&1
FLOW_TOP=$(1) FLOW_SETTINGS=flow/settings/$(1).tcl FLOW_SCRIPTS=flow FLOW_INPUT=$(3) FLOW_NETLIST_OUT=$(7)/proof/netlist.v \
  $(call layout,flow/proof_netlist.tcl,$(7)/proof/netlist.log)
printf '%s\n' \
  "input_paths:" \
  "  - ['proof/reference.v', 'proof/reference.v.boxes']" \
  "  - ['proof/netlist.v', 'proof/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(KIT_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "clock_gates: as_enables" \
  "reset: {$(subst :,: ,$(subst $(eval) ,$(comma) ,$(foreach reset,$(6),$(reset):0)))}" \
  "reset_cycles: 2" \
  "coarse_cells: true" \
  "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(5),'$(clock)'))]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['synth/hints']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 3600" \
  "report_json: proof/report.json" \
  "log_file: proof/proof.log" > $(7)/proof/job.yaml
cd $(realpath $(7)) && $(EQUIV_TOOL) --config proof/job.yaml
endef
comma := ,

# Checks outside the sign-off, on at most four threads
CHECK_THREADS := 4
VERILATOR := verilator
KIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
KIT_SEQUENTIAL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Two-state netlist bench: $(call netlist_bench,top,files,defines,folder)
netlist_bench = timeout 3600 $(VERILATOR) --binary --timing -O1 -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING --top-module $(1) $(addprefix -D,$(3)) -Mdir $(4)/obj -o bench $(2) > $(4)/build.log 2>&1 \
  || { tail -20 $(4)/build.log; echo "FAIL the netlist bench did not build"; exit 1; }
netlist_run = timeout 1800 $(1)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 > $(1)/sim.log 2>&1 \
  || { tail -20 $(1)/sim.log; echo "FAIL the netlist bench crashed or timed out"; exit 1; }

# Four-state RTL run: $(call four_state_run,top,file list,folder,plusargs)
four_state_run = timeout 1200 $(SIM_TOOL) sim -f $(2) -v $(KIT_SEQUENTIAL_MODELS) --top $(1) --seed 1 $(4) > $(3)/sim.log 2>&1

# RTL bench traced at the macro enables: $(call traced_bench,top,files,include folders,folder)
# Tracing stops everywhere but in the macro instances, to keep the trace small.
define traced_bench
printf '`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "*u_macro*"\n' > $(4)/macros.vlt
timeout 3600 $(VERILATOR) --cc --exe --build --timing --trace -O2 -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --prefix Vbench --top-module $(1) $(addprefix -I,$(3)) -Mdir $(4)/obj -o bench $(4)/macros.vlt $(2) \
  $(abspath tests/trace_main.cpp) > $(4)/build.log 2>&1 || { tail -20 $(4)/build.log; echo "FAIL the traced bench did not build"; exit 1; }
endef
traced_run = timeout 900 $(1)/obj/bench +verilator+seed+1 $(2) +vcd=$(3) > $(4) 2>&1 \
  || { tail -20 $(4); echo "FAIL the traced bench crashed or timed out"; exit 1; }

# Two-state RTL bench: $(call rtl_bench,top,files,include folders,folder)
rtl_bench = timeout 3600 $(VERILATOR) --binary --timing -O2 -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(1) $(addprefix -I,$(3)) -Mdir $(4)/obj -o bench $(2) > $(4)/build.log 2>&1 \
  || { tail -20 $(4)/build.log; echo "FAIL the RTL bench did not build"; exit 1; }
# Command of one run of it, to which the caller adds the plusargs: $(call rtl_run,folder)
rtl_run = $(1)/obj/bench +verilator+seed+1

# Netlist bench traced over a window: $(call window_bench,top,files,include folders,folder)
# Tracing stops inside the cells and macros, so that the trace holds the nets of the netlists alone. Gate merging is
# off because, with every net of a routed netlist traced, it stops the simulator with an internal error.
define window_bench
printf '`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "*$(1).dut*"\ntracing_off -file "*/asap7sc7p5t_*"\ntracing_off -file "*/cell_models.v"\ntracing_off -file "*/power_cells.v"\ntracing_off -file "*/fakeram*"\n' > $(4)/window.vlt
timeout 3600 $(VERILATOR) --cc --exe --build --timing --trace -O1 -fno-gate -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING --prefix Vbench --top-module $(1) $(addprefix -I,$(3)) -Mdir $(4)/obj -o bench $(4)/window.vlt $(2) \
  $(abspath tests/window_main.cpp) > $(4)/build.log 2>&1 || { tail -20 $(4)/build.log; echo "FAIL the traced netlist bench did not build"; exit 1; }
endef
window_run = timeout 1800 $(1)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 $(2) > $(3) 2>&1 \
  || { tail -20 $(3); echo "FAIL the traced netlist bench crashed or timed out"; exit 1; }

# Analysis in the layout tool on the checks' threads: $(call analysis,script,log)
analysis = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); echo "FAIL the analysis did not finish"; exit 1; }
