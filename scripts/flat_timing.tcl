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

# A miss that a pending row of the project names is listed, and any other
# miss fails the session.
proc item {pass name figure} {
  set row flat_[regsub -all {[^A-Za-z0-9]+} [string trim $name] _]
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

set inputs {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SDC FLAT_PART_SDC FLAT_MACRO_LIB FLAT_PENDING}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  lappend inputs FLAT_EXTRA_SDC
}
foreach name $inputs {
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

# cells of this corner alone and the register file
# A second corner in the session would let the fast timing take the slow
# delays of some arcs, so the session checks that it holds exactly one.
set cell_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($cell_libs) $::env(FLAT_MACRO_LIB)] {
  read_liberty $lib
}
set other [dict get {slow _FF_ fast _SS_} $corner]
set strays [lmap lib [get_libs *] { expr {[string match *$other* [get_name $lib]] ? [get_name $lib] : [continue]} }]
item [expr {[llength [sta::scenes]] == 1 && ![llength $strays]}] "one corner" \
  "[llength [sta::scenes]] scene, [llength [get_libs *]] libraries, none of another corner [lrange $strays 0 2]"

# both levels, each partition instance elaborated from the partition's own netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design -hier kaikoura_pst
set partitions [lsort [lmap cell [get_cells -filter "ref_name == pst_partition" *] { get_full_name $cell }]]
item [expr {[llength $partitions] == 8}] partitions "[llength $partitions] instances of pst_partition: $partitions"

# parasitics, the top's once and the partition's once for every instance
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
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
  note "note: extra constraints from [file tail $::env(FLAT_EXTRA_SDC)]"
}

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
  # the worst path over every clock's group, for the excerpt
  if {[llength $paths]} {
    report_checks -path_delay $side -through [get_property [lindex $paths 0] startpoint] \
      -to [get_property [lindex $paths 0] endpoint] -format full_clock_expanded -digits 1 > $reports/${file}_worst.rpt
  }
  foreach path [lrange $paths 0 9] {
    note [format "  %s %7.1f %s -> %s" $file [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# pins of a partition port by bit, from its hierarchical pins
proc port_bits {partition port} {
  set bits {}
  set base $partition/$port
  foreach pin [get_pins -quiet $base*] {
    set name [get_full_name $pin]
    if {$name eq $base} {
      dict set bits 0 $pin
    } elseif {[string first "$base\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      dict set bits $index $pin
    }
  }
  return $bits
}

# Links between the levels, timed in func.
# Each link is the set of paths through its pins (or between its registers),
# with its worst setup slack, its worst hold slack and how many of its ends
# fall under 0. SS judges setup and hold, FF hold.
set links [open $reports/links.tsv w]
puts $links [join {group name setup setup_ends_under hold hold_ends_under ends start end} \t]
proc link {group name args} {
  set late [find_timing_paths {*}$args -path_delay max -group_path_count 64 -endpoint_path_count 1 -sort_by_slack]
  set early [find_timing_paths {*}$args -path_delay min -group_path_count 64 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $early] || ![llength $late]} {
    puts $::links [join [list $group $name {} {} {} {} 0 {} {}] \t]
    return [list untimed 1]
  }
  set result {untimed 0}
  foreach side {setup hold} paths [list $late $early] {
    set under [llength [lmap path $paths { expr {[get_property $path slack] < 0 ? 1 : [continue]} }]]
    set worst [lindex $paths 0]
    dict set result $side [get_property $worst slack]
    dict set result ${side}_under $under
    dict set result ${side}_from [get_full_name [get_property $worst startpoint]]
    dict set result ${side}_to [get_full_name [get_property $worst endpoint]]
  }
  dict set result ends [llength $early]
  puts $::links [join [list $group $name [format %.1f [dict get $result setup]] [dict get $result setup_under] \
    [format %.1f [dict get $result hold]] [dict get $result hold_under] [llength $early] \
    [dict get $result hold_from] [dict get $result hold_to]] \t]
  return $result
}

# one judged line for a link or the worst of a set of them
proc judge {name results} {
  set untimed [tcl::mathop::+ {*}[lmap result $results { dict get $result untimed }]]
  if {$untimed} {
    item 0 "link $name" "$untimed of [llength $results] without a timed path"
    return
  }
  set text {}
  set pass 1
  foreach side {setup hold} {
    set worst [lindex [lsort -real -index 0 [lmap result $results { list [dict get $result $side] $result }]] 0 1]
    set under [tcl::mathop::+ {*}[lmap result $results { dict get $result ${side}_under }]]
    if {$side eq "hold" || $::corner eq "slow"} {
      set pass [expr {$pass && [dict get $worst $side] >= 0}]
    }
    lappend text [format "%s %.1f ps (%d ends under 0) %s -> %s" $side [dict get $worst $side] $under \
      [dict get $worst ${side}_from] [dict get $worst ${side}_to]]
  }
  item $pass "link $name" [join $text ", "]
}

if {$mode eq "func"} {
  # hop: the spine feeds the first partition of each column and takes the last
  foreach column {{0 1 2 3} {4 5 6 7}} {
    set first [lindex $column 0]
    set last [lindex $column end]
    judge "spine->u_part$first" [list [link hop "spine->u_part$first" -through [get_pins u_part$first/hop_in*]]]
    foreach from [lrange $column 0 end-1] to [lrange $column 1 end] {
      judge "u_part$from->u_part$to" [list [link hop "u_part$from->u_part$to" -through [get_pins u_part$to/hop_in*]]]
    }
    judge "u_part$last->spine" [list [link hop "u_part$last->spine" -through [get_pins u_part$last/hop_out*]]]
  }

  # spine: walk command, drop counts and reset repeaters of every partition
  foreach partition $partitions {
    foreach port {spine_walk spine_drops rst_n} {
      judge "$partition/$port" [list [link spine $partition/$port -through [get_pins $partition/$port*]]]
    }
  }

  # the slices' reset, one repeater a side into the first stage of each slice
  set repeaters [get_cells -quiet *stage_reset_repeat_q*]
  set stages [get_cells -quiet *g_stage*rst_stage1_q*]
  foreach side {0 1} name {west east} {
    set repeater [lmap cell $repeaters { expr {[string match "*stage_reset_repeat_q\\\[$side\\\]*" [get_full_name $cell]] ? $cell : [continue]} }]
    set firsts [lmap cell $stages {
      if {![regexp {g_stage\[(\d+)\]} [get_full_name $cell] -> pipe] || $pipe / 32 != $side} continue
      set cell
    }]
    if {[llength $repeater] != 1 || [llength $firsts] != 32} {
      item 0 "link slices $name reset" "[llength $repeater] repeaters and [llength $firsts] first stages found"
      puts $links [join [list spine "slices $name reset" {} {} {} {} 0 {} {}] \t]
      continue
    }
    judge "slices $name reset" [list [link spine "slices $name reset" -from $repeater -to $firsts]]
  }

  # Slice to partition, each pipe on its own: upd_valid, upd_data, flush_ready
  # and flush_empty into the partition, upd_ready, flush_valid and flush_data
  # out of it. The summary gives the worst pipe of each port bus.
  set widths {upd_valid 1 upd_data 16 upd_ready 1 flush_valid 1 flush_data 15 flush_ready 1 flush_empty 1}
  foreach partition $partitions {
    set k [string range $partition end end]
    dict for {port width} $widths {
      set bits [port_bits $partition $port]
      if {[dict size $bits] != 8 * $width} {
        item 0 "link $partition/$port" "[dict size $bits] pins where [expr {8 * $width}] belong"
        for {set p 0} {$p < 8} {incr p} {
          puts $links [join [list slice "$partition/$port pipe [expr {8 * $k + $p}]" {} {} {} {} 0 {} {}] \t]
        }
        continue
      }
      set results {}
      for {set p 0} {$p < 8} {incr p} {
        set pins {}
        for {set b [expr {$p * $width}]} {$b < ($p + 1) * $width} {incr b} {
          lappend pins [dict get $bits $b]
        }
        lappend results [link slice "$partition/$port pipe [expr {8 * $k + $p}]" -through $pins]
      }
      judge "$partition/$port" $results
    }
  }
}
close $links

# port budgets of the partition
# The partition's constraints are read in a safe interpreter whose commands only
# note each port's delays, uncertainties and period, in the order given.
set budgets {delays {}}
proc record {kind args} {
  set sides {max min}
  set values {}
  while {[llength $args] > 1} {
    set args [lassign $args word]
    switch -- $word {
      -max - -setup { set sides max }
      -min - -hold { set sides min }
      -clock - -reference_pin - -period - -name - -waveform { set args [lassign $args value]; dict set values $word $value }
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
        foreach side $sides { dict lappend ::budgets delays [list $kind $port $side $delay] }
      }
    }
  }
  return
}
set sandbox [interp create -safe]
$sandbox eval [list array set ::env [list SIGNOFF_MODE $mode]]
$sandbox eval { proc unknown {args} { return {} } }
foreach command {source} {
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
foreach key {period uncertainty} {
  if {![dict exists $budgets $key]} {
    item 0 budgets "[file tail $::env(FLAT_PART_SDC)] sets no clock $key"
    finish
  }
}

# a bit's budget on one side: the last delay whose port pattern names the bit or its bus
proc budget {kind bit side} {
  set bus [regsub {\[\d+\]$} $bit {}]
  set found {}
  foreach entry [dict get $::budgets delays] {
    lassign $entry entry_kind pattern entry_side delay
    if {$entry_kind eq $kind && $entry_side eq $side && ($pattern eq $bus || [string match [string map {[ \\[ ] \\]} $pattern] $bit])} {
      set found $delay
    }
  }
  return $found
}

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
# so that the wire across the edge never helps. An output's figure is the
# delay that the flat design asks of the outside: the required time at the pin
# against the partition's own early mean in setup and late mean in hold, less
# the uncertainty that the partition's constraints already count.
proc pin_figure {kind side partition pin} {
  set period [dict get $::budgets period]
  set other [dict get {max min min max} $side]
  set figures {}
  if {$kind eq "input"} {
    # the net inside the partition carries the port's name
    set points [get_pins -of_objects [get_nets [get_full_name $pin]]]
    set points [lmap point $points { expr {[get_property $point direction] eq "input" ? $point : [continue]} }]
    foreach point [list $pin {*}$points] {
      set arrival [get_property $point arrival_$side]
      if {[timed $arrival]} {
        lappend figures [expr {$arrival - [dict get $::means $partition $side]}]
      }
    }
  } else {
    set uncertainty [dict get $::budgets uncertainty $side]
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {![timed $arrival] || ![timed $slack]} {
        continue
      }
      if {$side eq "max"} {
        lappend figures [expr {[dict get $::means $partition $other] + $period - $uncertainty - ($arrival + $slack)}]
      } else {
        lappend figures [expr {[dict get $::means $partition $other] + $uncertainty - ($arrival - $slack)}]
      }
    }
  }
  if {![llength $figures]} {
    return {}
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$figures] : [tcl::mathfunc::min {*}$figures]}]
}

# A pin tied at the top (the spine's unused hop bits) carries no timing.
proc constant {pin} {
  set points [get_pins -of_objects [get_nets [get_full_name $pin]]]
  foreach point $points {
    if {[sta::pin_sim_logic_value $point] in {0 1}} {
      return 1
    }
  }
  return 0
}

# One row for each port, split where its bits have different budgets. Both
# sides are measured at both corners; SS judges the largest figure against
# the maximum, and both corners the smallest against the minimum.
# The top cuts the scan links in func, so the scan budgets hold in shift only,
# and the shift mode's case analysis leaves the other ports' data paths out.
set ports [expr {$mode eq "func" ? {upd_valid upd_data upd_ready flush_valid flush_data flush_ready flush_empty spine_walk rst_n spine_drops hop_in hop_out} : {scan_in scan_out}}]
set rows [open $reports/budgets.tsv w]
puts $rows [join {port direction bits untimed max_budget max_figure max_pin min_budget min_figure min_pin} \t]
foreach port $ports {
  set first [port_bits [lindex $partitions 0] $port]
  if {![dict size $first]} {
    item 0 "budget $port" "the partition has no port $port"
    puts $rows [join [list $port {} none 0 {} {} {} {} {} {}] \t]
    continue
  }
  set kind [get_property [lindex [dict values $first] 0] direction]
  set groups {}
  dict for {index pin} $first {
    set bit [expr {[dict size $first] > 1 ? "$port\[$index\]" : $port}]
    dict lappend groups [list [budget $kind $bit max] [budget $kind $bit min]] $index
  }
  dict for {limits indices} $groups {
    lassign $limits max_budget min_budget
    set bits [expr {[dict size $groups] > 1 ? "[tcl::mathfunc::min {*}$indices] to [tcl::mathfunc::max {*}$indices] ([llength $indices])" : [llength $indices]}]
    set worst {max {} min {}}
    set untimed {}
    set constants 0
    foreach partition $partitions {
      set pins [port_bits $partition $port]
      foreach index $indices {
        set pin [dict get $pins $index]
        if {[constant $pin]} {
          incr constants
          continue
        }
        foreach side {max min} {
          set figure [pin_figure $kind $side $partition $pin]
          if {$figure eq ""} {
            lappend untimed [get_full_name $pin]
            continue
          }
          set known [dict get $worst $side]
          if {$known eq "" || ($side eq "max" ? $figure > [lindex $known 0] : $figure < [lindex $known 0])} {
            dict set worst $side [list $figure [get_full_name $pin]]
          }
        }
      }
    }
    set fields [list $port $kind $bits [llength [lsort -unique $untimed]]]
    foreach side {max min} limit [list $max_budget $min_budget] {
      lassign [dict get $worst $side] figure pin
      lappend fields $limit [expr {$figure eq "" ? "" : [format %.1f $figure]}] $pin
    }
    puts $rows [join $fields \t]
    if {$constants} {
      note "note: $constants pins of $port are tied and have no budget to meet"
    }
    set name "budget $port $kind"
    if {[dict size $groups] > 1} {
      append name " $bits"
    }
    if {$max_budget eq "" || $min_budget eq ""} {
      item 0 $name "[file tail $::env(FLAT_PART_SDC)] gives no [expr {$max_budget eq "" ? "maximum" : "minimum"}] delay"
      continue
    }
    if {[llength $untimed]} {
      item 0 $name "[llength [lsort -unique $untimed]] pins without a timed figure [lrange [lsort -unique $untimed] 0 2]"
      continue
    }
    lassign [dict get $worst max] max_figure max_pin
    lassign [dict get $worst min] min_figure min_pin
    set pass [expr {$min_figure >= $min_budget && ($corner ne "slow" || $max_figure <= $max_budget)}]
    item $pass $name [format "max %.1f against %g ps at %s, min %.1f against %g ps at %s" \
      $max_figure $max_budget $max_pin $min_figure $min_budget $min_pin]
  }
}
close $rows

finish
