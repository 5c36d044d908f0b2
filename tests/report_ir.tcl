# Static IR drop of one level

# Read the routed level and the typical views
# The kit's cells come first, because the first library read sets the units.
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach view [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                     SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "ir: level [$block getName], [llength [$block getInsts]] instances"

# Set each layer's sheet resistance from the kit's wire values
# The kit gives ohms per micron of a minimum-width wire, so the sheet value is that times the width. It gives nothing
# above M7, and M8 and M9 are taken at M7's sheet value, since they are as thick.
set sheet {}
set cut {}
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name value]} {
    set width [expr {[[$tech findLayer $name] getWidth] / $micron}]
    dict set sheet $name [expr {$value * 1000.0 * $width}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name value]} {
    dict set cut $name [expr {$value * 1000.0}]
  }
}
close $rc
foreach name {M8 M9} {
  dict set sheet $name [dict get $sheet M7]
}
dict set cut V9 [dict get $cut V8]
foreach {name value} [concat $sheet $cut] {
  [$tech findLayer $name] setResistance $value
  puts [format "ir: layer %s %.3f ohm" $name $value]
}

# Set every instance's power from the activity
# Instances that the table leaves out draw nothing (fill, taps and decaps).
set table [open $env(IR_POWERS)]
set count 0
set total 0.0
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name watts
  if {[$block findInst $name] eq "NULL"} {
    puts "FAIL the power table names $name, which the layout lacks"
    exit 1
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $table
puts [format "ir: %d instance powers, %.4f mW in all" $count [expr {$total * 1e3}]]

# Solve each rail from its sources
set volts $env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set options {}
  if {$env(IR_SOURCES) ne ""} {
    lappend options -vsrc $env(IR_SOURCES)/$net.vsrc
    puts "ir: $net fed at the points of $env(IR_SOURCES)/$net.vsrc"
  } else {
    puts "ir: $net fed over the level's own supply pins"
  }
  analyze_power_grid -net $net -voltage_file $env(IR_OUT)/$net.voltage.csv {*}$options
}
puts "ir: solved"
