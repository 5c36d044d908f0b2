# Libraries and checkpoint

# Technology and cells
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# One corner, the slow one unless the step names another
# Read the kit's cells first, because the first library sets the units of the constraints.
set corner [expr {[info exists env(FLOW_CORNER)] && $env(FLOW_CORNER) ne "" ? $env(FLOW_CORNER) : "SS"}]
foreach vt {R L} {
  foreach view [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz OA_${vt}VT_${corner}_nldm_211120.lib.gz \
                     SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# Previous stage
if {$env(FLOW_INPUT) ne ""} {
  read_db $env(FLOW_INPUT)
}
