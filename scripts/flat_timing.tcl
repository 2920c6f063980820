set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]
set failures 0
set listed 0
set started [clock seconds]
set pending {}

proc note {text} {
  puts $text
  puts $::summary $text
}

# a miss that a pending row of the project names is listed, not failed
proc item {pass name figure} {
  set row flat_[regsub -all {[^A-Za-z0-9]+} $name _]
  if {$pass} {
    note [format "PASS %-34s %s" $name $figure]
  } elseif {[dict exists $::pending $row]} {
    note [format "FAIL %-34s %s (listed as %s)" $name $figure $row]
    incr ::listed
  } else {
    note [format "FAIL %-34s %s" $name $figure]
    incr ::failures
  }
}

proc finish {} {
  note "flat $::corner $::mode: $::failures failed, $::listed listed, [expr {[clock seconds] - $::started}] s"
  close $::summary
  exit [expr {$::failures > 0}]
}

# a figure that the timer leaves empty or infinite counts as untimed
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SDC FLAT_PART_SDC FLAT_MACRO_LIB FLAT_PENDING} {
  if {![file readable $::env($name)]} {
    item 0 inputs "$name $::env($name) is missing"
  }
}
if {$failures} {
  finish
}

# pending rows of the project, keys without a colon
source [file join [file dirname [info script]] pending_rows.tcl]
set pending [pending_rows $::env(FLAT_PENDING)]
set_thread_count $::env(FLAT_THREADS)

# cells of this corner and the register file
set cell_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($cell_libs) $::env(FLAT_MACRO_LIB)] {
  read_liberty $lib
}

# both levels, each partition instance elaborated from the partition's own netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design -hier kaikoura_pst
set partitions [lsort [lmap cell [get_cells -filter "ref_name == pst_partition" *] { get_full_name $cell }]]
item [expr {[llength $partitions] == 8}] partitions "[llength $partitions] instances of pst_partition: $partitions"

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}

# A driver left without parasitics counts only where its net has a load: the
# tie cells and the register files' masked read bits that are left open have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $driver] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend bare $name
  }
}
item [expr {![llength $bare]}] parasitics "[llength $bare] loaded nets without parasitics [lrange $bare 0 4]"

# constraints
set ::clock_tree_built 1
with_output_to_variable sdc_text { read_sdc $::env(FLAT_SDC) }
puts $sdc_text
set_propagated_clock [all_clocks]

# The top's func mode cuts the scan links into the partitions with -to on the
# partitions' scan_in pins, which are endpoints only where a partition is a
# macro. Here they are hierarchical pins, so the same cut is made with -through.
set sdc_faults {}
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|not found).*$} $sdc_text] {
  if {$mode eq "func" && [regexp {set_false_path: no path can end at 'u_part0/scan_in' or at 7 more} $line]} {
    set_false_path -through [get_pins u_part*/scan_in]
    note "note: the func cut of the scan links is timed as -through u_part*/scan_in"
  } else {
    lappend sdc_faults $line
  }
}
item [expr {![llength $sdc_faults]}] constraints "[llength $sdc_faults] lines refused in [file tail $::env(FLAT_SDC)] [join $sdc_faults {; }]"

# The register files have a typical view only, so they take the partition's
# 10% derate here too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# slack and worst paths
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
foreach {name value tns} [list setup $setup $setup_tns hold $hold $hold_tns] {
  if {![timed $value] || ![timed $tns]} {
    item 0 $name "figure not read: '$value' '$tns'"
  } else {
    item [expr {$value >= 0}] $name [format "worst %.1f ps, TNS %.1f ps" $value $tns]
  }
}
foreach side {max min} file {setup hold} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1 > $reports/$file.rpt
  set paths [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack]
  foreach path [lrange $paths 0 9] {
    note [format "  %s %7.1f %s -> %s" $file [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# links between the levels
# Each link is judged for hold at both corners, and its setup slack is shown.
proc link {name throughs} {
  set args {}
  foreach pins $throughs {
    lappend args -through [get_pins $pins]
  }
  set late [find_timing_paths {*}$args -path_delay max]
  set early [find_timing_paths {*}$args -path_delay min -group_path_count 64 -endpoint_path_count 1]
  if {![llength $early] || ![llength $late]} {
    item 0 "hold $name" "no timed path"
    return
  }
  set failing [llength [lmap path $early { expr {[get_property $path slack] < 0 ? 1 : [continue]} }]]
  set worst [lindex $early 0]
  item [expr {[get_property $worst slack] >= 0}] "hold $name" [format "%.1f ps (%d of %d ends under 0), setup %.1f ps, %s -> %s" \
    [get_property $worst slack] $failing [llength $early] [get_property [lindex $late 0] slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
foreach column {{0 1 2 3} {4 5 6 7}} {
  set first [lindex $column 0]
  link "spine->u_part$first/hop_in" [list u_part$first/hop_in*]
  foreach from [lrange $column 0 end-1] to [lrange $column 1 end] {
    link "u_part$from/hop_out->u_part$to" [list u_part$to/hop_in*]
  }
  link "u_part[lindex $column end]/hop_out->spine" [list u_part[lindex $column end]/hop_out*]
}
foreach partition $partitions {
  foreach port {spine_walk rst_n spine_drops} {
    link "$partition/$port" [list $partition/$port*]
  }
}

# port budgets of the partition
# The partition's constraints are read in a safe interpreter whose commands only
# note each port's delays, uncertainties and period.
set budgets {}
proc record {kind args} {
  set sides {max min}
  set values {}
  while {[llength $args] > 1} {
    set args [lassign $args word]
    switch -- $word {
      -max - -setup { set sides max }
      -min - -hold { set sides min }
      -clock - -reference_pin - -period { set args [lassign $args value]; dict set values $word $value }
      default {
        if {[string is double -strict $word]} { set delay $word }
      }
    }
  }
  switch $kind {
    clock {
      dict set ::budgets period [dict get $values -period]
    }
    uncertainty {
      foreach side $sides { dict set ::budgets uncertainty $side $delay }
    }
    default {
      foreach port [lindex $args 0] {
        foreach side $sides { dict set ::budgets $kind $port $side $delay }
      }
    }
  }
  return
}
set sandbox [interp create -safe]
$sandbox eval [list array set ::env [list SIGNOFF_MODE $mode]]
foreach command {source set_case_analysis set_driving_cell set_load set_timing_derate get_lib_cells all_inputs all_outputs all_clocks} {
  $sandbox alias $command list
}
$sandbox alias at_mean_arrival list -clock
$sandbox alias get_ports concat
$sandbox alias create_clock record clock
$sandbox alias set_clock_uncertainty record uncertainty
$sandbox alias set_input_delay record input
$sandbox alias set_output_delay record output
set file [open $::env(FLAT_PART_SDC)]
if {[catch {$sandbox eval [read $file]} message]} {
  item 0 budgets "[file tail $::env(FLAT_PART_SDC)] not read: $message"
}
close $file
interp delete $sandbox

# mean clock arrival of each partition's rising-edge registers, macros left out
# A budget counts from the late arrival in setup and from the early one in hold,
# as the partition's reference pin does, so both means are kept.
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
  set partition [lindex [split [get_full_name $pin] /] 0]
  if {$partition ni $partitions || [get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  foreach side {max min} {
    set arrival [get_property $pin arrival_${side}_rise]
    if {[timed $arrival]} {
      dict lappend arrivals [list $partition $side] $arrival
    }
  }
}
set means {}
foreach partition $partitions {
  foreach side {max min} {
    if {![dict exists $arrivals [list $partition $side]]} {
      item 0 "mean $partition" "no register with a clock arrival"
      finish
    }
    set times [dict get $arrivals [list $partition $side]]
    dict set means $partition $side [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  note [format "mean clock arrival %-8s late %.1f ps, early %.1f ps, over %d registers" $partition \
    [dict get $means $partition max] [dict get $means $partition min] [llength $times]]
}

# The flat figure at a pin counts from its partition's mean clock arrival.
# An input's figure is the worst of the pin and its loads inside the partition,
# so that the wire across the edge never helps. An output's
# figure is the delay that the flat design asks of the outside: the required
# time at the pin against the partition's own early mean in setup and late mean
# in hold, less the uncertainty that the partition's constraints already count.
proc port_figure {kind side partition port} {
  set period [dict get $::budgets period]
  set other [dict get {max min min max} $side]
  set worst {}
  foreach pin [get_pins $partition/$port*] {
    if {$kind eq "input"} {
      # the net inside the partition carries the port's name
      set points [get_pins -of_objects [get_nets [get_full_name $pin]]]
      set points [lmap point $points { expr {[get_property $point direction] eq "input" ? $point : [continue]} }]
      foreach point [list $pin {*}$points] {
        set arrival [get_property $point arrival_$side]
        if {[timed $arrival]} {
          lappend worst [list [expr {$arrival - [dict get $::means $partition $side]}] [get_full_name $pin]]
        }
      }
    } else {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack [get_property $pin slack_${side}_$edge]
        if {![timed $arrival] || ![timed $slack]} {
          continue
        }
        set uncertainty [dict get $::budgets uncertainty $side]
        if {$side eq "max"} {
          set figure [expr {[dict get $::means $partition $other] + $period - $uncertainty - ($arrival + $slack)}]
        } else {
          set figure [expr {[dict get $::means $partition $other] + $uncertainty - ($arrival - $slack)}]
        }
        lappend worst [list $figure [get_full_name $pin]]
      }
    }
  }
  return $worst
}

set groups {
  update {upd_valid upd_data upd_ready}
  flush {flush_ready flush_valid flush_data}
  spine {spine_walk rst_n spine_drops}
  hop {hop_in hop_out}
  scan {scan_in scan_out}
}
# SS judges the latest figures and FF the earliest
set side [dict get {slow max fast min} $corner]
dict for {group ports} $groups {
  # the top cuts the scan links in func, so the scan budgets hold in shift only
  if {$group eq "scan" && $mode eq "func"} {
    continue
  }
  set figures {input {} output {}}
  foreach port $ports {
    set kind [get_property [lindex [get_pins [lindex $partitions 0]/$port*] 0] direction]
    if {![dict exists $budgets $kind $port $side]} {
      item 0 "budget $group $kind $side" "$port has no $side delay in [file tail $::env(FLAT_PART_SDC)]"
      continue
    }
    set limit [dict get $budgets $kind $port $side]
    foreach partition $partitions {
      set found [lsort -real -index 0 [port_figure $kind $side $partition $port]]
      if {![llength $found]} {
        item 0 "budget $group $kind $side" "$partition/$port has no timed figure"
        continue
      }
      lassign [expr {$side eq "max" ? [lindex $found end] : [lindex $found 0]}] value pin
      dict lappend figures $kind [list [expr {$side eq "max" ? $limit - $value : $value - $limit}] $value $pin $limit]
      puts $summary [format "  %-6s %-6s %s %-24s %7.1f budget %g" $group $kind $side $partition/$port $value $limit]
    }
  }

  # worst margin against each port's own budget
  dict for {kind margins} $figures {
    if {![llength $margins]} {
      item 0 "budget $group $kind $side" "no figure"
      continue
    }
    lassign [lindex [lsort -real -index 0 $margins] 0] margin value pin limit
    set relation [expr {$side eq "max" ? "<=" : ">="}]
    item [expr {$margin >= 0}] "budget $group $kind $side" [format "%.1f %s %g ps at %s (%d ports)" $value $relation $limit $pin [llength $margins]]
  }
}

finish
