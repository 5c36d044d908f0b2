# Block views
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

# Abstract for the top's floorplan
if {$corner eq "SS"} {
  set lef $env(FLOW_VIEWS)/$env(FLOW_TOP).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Cut the supply pins into pieces
  # The top's drop analysis draws a block's current at one node of each supply pin shape, the one nearest the block's
  # centre. Pieces one strap pitch long spread that current over the block, as the block's own grid does.
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set supply 0
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} { set supply 1 }
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply 0 }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] && $x2 - $x1 > $supply_pin_piece} {
      for {set x $x1} {$x < $x2 - 1e-6} {set x $end} {
        set end [expr {min($x + $supply_pin_piece, $x2)}]
        lappend kept [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y1 $end $y2]
      }
    } else {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}

# Timing at this session's corner
# Each corner's view comes from a session of its own, so that no other corner's delays leak into it. The constraints
# leave out the driving cells, which would count into every arc of the view.
read_spef [file rootname $env(FLOW_INPUT)].spef
set block_view 1
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format slack_only -digits 1
write_timing_model -library_name $env(FLOW_TOP)_$env(FLOW_ROLE) -cell_name $env(FLOW_TOP) $env(FLOW_VIEWS)/$env(FLOW_TOP).$env(FLOW_ROLE).lib
