# macro clock pins leave the tree builder
# The tree builder would put the macros on a tree of their own; their clock
# pins are held apart here and hung on an early branch of the register tree
# once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list $inst $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "held [llength $::macro_clock_pins] macro clock pins apart from the tree builder"

source [file join [file dirname [info script]] clock_gate_vt.tcl]
