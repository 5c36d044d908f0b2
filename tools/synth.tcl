# Synthesis script

# Libraries, slow corner
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}

# Read the SRAM views last, because the first library sets the units.
foreach macro $env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells that layout can't use
# Flops without a scan twin stay out, so that every flop can be swapped for its scan flop after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_*}

# Read the design
set_thread_count $env(SYNTH_THREADS)
read_rtl -top $env(SYNTH_TOP) -ignore_assertions {*}$env(SYNTH_FILES)
foreach module $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}

# Keep registers as written
# The sign-off register check pairs flops with the RTL by name, so constant and equal flops stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# Gate clocks of enabled registers
# A gate takes up to 32 flops of one enable, so that the tree drives fewer gates; the layout sizes them.
set_clock_gating -cells ICGx2_ASAP7_75t_R -max_bits 32

# Constraints and build
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set out $env(SYNTH_OUT)
synthesize -effort high -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_hints $out/hints
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
