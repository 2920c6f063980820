source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TAP_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin in $scene"
  }
  list $early $late
}

# tap arrivals
# A tap's arrival is taken at its partition's clock pin, late at the slow
# corner and early at the fast one, as the spread binds there.
set report [open $::env(TAP_REPORT) w]
puts $report "stage $stage"
puts $report [format "%-10s %12s %12s %12s %12s" tap slow_early slow_late fast_early fast_late]
set taps {}
foreach index {0 1 2 3 4 5 6 7} {
  lassign [arrival u_part$index/clk slow] slow_early slow_late
  lassign [arrival u_part$index/clk fast] fast_early fast_late
  dict set taps slow $index $slow_late
  dict set taps fast $index $fast_early
  puts $report [format "%-10s %12.1f %12.1f %12.1f %12.1f" u_part$index $slow_early $slow_late $fast_early $fast_late]
}
foreach corner {slow fast} {
  set values [dict values [dict get $taps $corner]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "spread %s %.1f mean %.1f" $corner [expr {$high - $low}] \
    [expr {[tcl::mathop::+ {*}$values] / 8.0}]]
}

# spine branch against the taps
foreach corner {slow fast} {
  set values [dict values [dict get $taps $corner]]
  set tap_mean [expr {[tcl::mathop::+ {*}$values] / 8.0}]
  puts $report [format "spine %s registers %.1f taps %.1f difference %.1f aim %.1f" $corner \
    [mean_clock_arrival clk $corner] $tap_mean [expr {[mean_clock_arrival clk $corner] - $tap_mean}] \
    $::env(TOP_PARTITION_INSERTION)]
}
close $report
