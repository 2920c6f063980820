source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string index $stage 0] >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc slack_sums {delay corner} {
  set worst 1e30
  set total 0.0
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {$worst == 1e30} {
    set first [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0]
    set worst [expr {$first eq "" ? 0.0 : [sta::time_sta_ui [$first slack]]}]
  }
  return [list $worst $total]
}

set report [open $::env(TIMING_REPORT) w]
puts $report "stage $stage"
foreach corner $::env(CORNERS) {
  lassign [slack_sums max $corner] setup_wns setup_tns
  lassign [slack_sums min $corner] hold_wns hold_tns
  puts $report [format "wns %s setup %.1f hold %.1f" $corner $setup_wns $hold_wns]
  puts $report [format "tns %s setup %.1f hold %.1f" $corner $setup_tns $hold_tns]
}

# worst setup paths at the slow corner, with their depth in cells
set ends [find_timing_paths -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 30 -sort_by_slack]
puts $report "worst setup paths: slack levels startpoint endpoint"
foreach end $ends {
  set levels 0
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      incr levels
    }
  }
  set pins [[$end path] pins]
  set finish [get_full_name [$end pin]]
  set start [get_full_name [lindex $pins 0]]
  if {$start eq $finish} {
    set start [get_full_name [lindex $pins end]]
  }
  puts $report [format "worst %.1f %d %s %s" [sta::time_sta_ui [$end slack]] [expr {$levels - 1}] $start $finish]
}
close $report

report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 5 -fields {fanout capacitance slew} \
  > [file rootname $::env(TIMING_REPORT)]_paths.rpt
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -group_path_count 5 \
  >> [file rootname $::env(TIMING_REPORT)]_paths.rpt
