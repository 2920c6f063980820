# tap spread on the sign-off run's own layout and parasitics, one corner a session
# The flow's tap report times the H-tree on the router's extraction, which
# reads the north half faster than sign-off's does (runs/043), so the spread
# that the specification bounds is read here from sign-off's extraction too.
proc fail {text} {
  puts "FAIL taps $::env(TAPS_CORNER): $text"
  exit 1
}
set run $::env(TAPS_RUN)
set odb $run/layout/final.odb
set spef $run/parasitics/$::env(TAPS_CORNER).spef
foreach file [concat [list $odb $spef] $::env(TAPS_LIBS)] {
  if {![file exists $file]} {
    fail "no [file tail $file] in [file dirname $file]"
  }
}

foreach lib $::env(TAPS_LIBS) {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source $::env(TAPS_SDC_HELPERS)/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TAPS_SDC)
set_propagated_clock [all_clocks]

# late arrival at each partition's clock pin
set arrivals {}
foreach index {0 1 2 3 4 5 6 7} {
  set pin [get_pins -quiet u_part$index/clk]
  if {$pin eq ""} {
    fail "no clock pin u_part$index/clk"
  }
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clk arrival at u_part$index/clk"
  }
  puts [format "tap u_part%d %.1f %.1f" $index $early $late]
  lappend arrivals $late
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set verdict [expr {$spread <= $::env(TAPS_LIMIT) ? "PASS" : "FAIL"}]
puts [format "%s taps %s: spread %.1f ps of late arrivals (at most %s)" $verdict $::env(TAPS_CORNER) $spread $::env(TAPS_LIMIT)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
