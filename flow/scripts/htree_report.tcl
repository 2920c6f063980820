source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TAP_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[string index $stage 0] >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\((?:axi_)?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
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
  dict set middles slow $index [expr {($slow_early + $slow_late) / 2}]
  dict set middles fast $index [expr {($fast_early + $fast_late) / 2}]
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
# The branch is set against the middle of each tap's early and late arrival.
foreach corner {slow fast} {
  set values [dict values [dict get $middles $corner]]
  set tap_mean [expr {[tcl::mathop::+ {*}$values] / 8.0}]
  puts $report [format "spine %s registers %.1f taps %.1f difference %.1f aim %.1f" $corner \
    [mean_clock_arrival clk $corner] $tap_mean [expr {[mean_clock_arrival clk $corner] - $tap_mean}] \
    $::env(TOP_PARTITION_INSERTION)]
}

# insertion and skew across both levels
# A partition's own clock range is its view's clock-tree path at the slew
# that its tap gives the clock pin. Macro clock pins count in that range.
proc tree_path {liberty kind slew} {
  set source [open $liberty]
  set text [read $source]
  close $source
  set pattern "timing_type : ${kind}_clock_tree_path;"
  append pattern {\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}
  if {![regexp $pattern $text -> template values]} {
    error "no $kind clock tree path in $liberty"
  }
  set pattern "lu_table_template\\($template\\)"
  append pattern {\s*\{[^\}]*index_1\("([^"]+)"}
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $liberty"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1} {incr i} {
    if {$slew <= [lindex $index $i]} break
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set spine_pins [lsearch -all -inline -not -glob [lmap pin [all_registers -clock_pins] {get_full_name $pin}] u_part*]
foreach corner {slow fast} liberty [list $::env(PARTITION_LIB_SLOW) $::env(PARTITION_LIB_FAST)] {
  set spine_low 1e30
  set spine_high -1e30
  foreach pin $spine_pins {
    lassign [arrival $pin $corner] early late
    set spine_low [expr {min($spine_low, $early)}]
    set spine_high [expr {max($spine_high, $late)}]
  }
  set low $spine_low
  set high $spine_high
  foreach index {0 1 2 3 4 5 6 7} {
    set pin u_part$index/clk
    lassign [arrival $pin $corner] early late
    set slew [get_property [get_pins $pin] slew_max]
    set low [expr {min($low, $early + [tree_path $liberty min $slew])}]
    set high [expr {max($high, $late + [tree_path $liberty max $slew])}]
  }
  puts $report [format "insertion %s spine %.1f to %.1f, both levels %.1f to %.1f, skew %.1f" \
    $corner $spine_low $spine_high $low $high [expr {$high - $low}]]
}
close $report
