# Timing of one level

# Load the routed level at this session's corner
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
read_spef [file rootname $env(FLOW_INPUT)].spef

# Read the mode's constraints
set clock_tree_built 1
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]
set reports $env(REPORT_OUT)
puts "timing: $env(FLOW_TOP) $env(REPORT_MODE) at $corner, [llength [all_registers]] registers"
foreach clock {core_clk ring_clk} {
  puts "timing: port budgets of $clock count from [get_full_name [lindex [at_mean_arrival $clock] end]]"
}

# Check the constraints
check_setup -verbose > $reports/check_setup.txt

# Report slack
report_worst_slack -max -digits 2 > $reports/summary.txt
report_worst_slack -min -digits 2 >> $reports/summary.txt
report_tns -max -digits 2 >> $reports/summary.txt
report_tns -min -digits 2 >> $reports/summary.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 2 > $reports/setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 2 > $reports/hold.txt

# Find the worst path of each port bus
# A bus without a path (a pin held by case analysis or read by nothing) is written as untimed. Each path group
# gives its own worst path, and the least slack of them is kept.
set clock_ports [get_ports {core_clk ring_clk}]
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port in $clock_ports} continue
  set name [regsub {\[\d+\]$} [get_full_name $port] {}]
  dict lappend buses $name $port
}
set file [open $reports/ports.txt w]
puts $file "port\tdirection\tbits\tsetup\thold\tsetup path\thold path"
dict for {name ports} $buses {
  set direction [get_property [lindex $ports 0] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $name $direction [llength $ports]]
  set paths {}
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks $side $ports -path_delay $delay -group_path_count 1 -format summary -no_line_splits -digits 2
    }
    set slack untimed
    set path -
    foreach line [split $text \n] {
      if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[\d.]+)$} [string trim $line] -> start end value] &&
          ($slack eq "untimed" || $value < $slack)} {
        set slack $value
        set path "$start -> $end"
      }
    }
    lappend row $slack
    lappend paths $path
  }
  puts $file [join [concat $row $paths] \t]
}
close $file
puts "timing: reports in $reports"
