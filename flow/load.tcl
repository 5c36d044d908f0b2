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

# Corners
# A stage that repairs hold names its corners in flow_corners before this file. Otherwise the session has one corner,
# the slow one unless the step names another. The first library read sets the units, so the kit's cells come first.
set corner_roles {SS slow TT typical FF fast}
if {![info exists flow_corners]} {
  set flow_corners [list [expr {[info exists env(FLOW_CORNER)] && $env(FLOW_CORNER) ne "" ? $env(FLOW_CORNER) : "SS"}]]
}
set corner [lindex $flow_corners 0]
if {[llength $flow_corners] > 1} {
  define_corners {*}[lmap each $flow_corners { dict get $corner_roles $each }]
}
proc read_view {file each} {
  if {[llength $::flow_corners] > 1} {
    read_liberty -corner [dict get $::corner_roles $each] $file
  } else {
    read_liberty $file
  }
}

# Read each corner's views
# The SRAMs have a typical view only, which serves every corner.
foreach each $flow_corners {
  foreach vt {R L} {
    foreach view [list AO_${vt}VT_${each}_nldm_211120.lib.gz INVBUF_${vt}VT_${each}_nldm_220122.lib.gz OA_${vt}VT_${each}_nldm_211120.lib.gz \
                       SIMPLE_${vt}VT_${each}_nldm_211120.lib.gz SEQ_${vt}VT_${each}_nldm_220123.lib] {
      read_view $platform/lib/NLDM/asap7sc7p5t_$view $each
    }
  }
  foreach macro $macro_masters {
    read_view $platform/lib/NLDM/$macro.lib $each
  }
  foreach view $block_views {
    read_view $view.[dict get $corner_roles $each].lib $each
  }
}

# Previous stage
if {$env(FLOW_INPUT) ne ""} {
  read_db $env(FLOW_INPUT)
}
