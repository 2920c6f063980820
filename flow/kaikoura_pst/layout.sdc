source $::env(TOP_CONSTRAINTS)

# The scan enable stays free in layout, so that the shift paths along the
# chains get hold repair too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# shift paths
# The links into the partitions' scan inputs and into scan_out carry nothing
# in func, where sign-off leaves them untimed, so their setup is bounded by
# the shift period and their hold stays on the launching edge. The links into
# the top's own scan inputs keep the core period, because sign-off times them
# in func too: a partition's scan_out leaves its lockup latch on the falling
# edge, so its link into a strip's flop has half a cycle. The scan ports take
# the shift mode's budgets.
set shift_period 10000.0
set shift_ends [concat [get_pins u_part*/scan_in] [get_ports scan_out]]
set_input_delay {*}$outside -max [expr {0.25 * $shift_period}] [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.25 * $shift_period}] [get_ports scan_out]
set_max_delay $shift_period -to $shift_ends

# references by corner
# Sign-off times each corner in a session of its own, where the constraints'
# reference register is the one nearest that corner's mean arrival. In the
# flow's session with both corners, the one register nearest both means
# stands a few picoseconds from each (4 ps at the slow corner and 10 ps at
# the fast one on the top of a6b0a68), so the flow read hold on the die pins
# 9 ps short of sign-off. After the tree every port budget against the
# reference is therefore set again: its maximum against the register nearest
# the slow corner's mean, where setup binds, and its minimum against the one
# nearest the fast corner's mean, where hold binds.
#
# outputs against a register's clock pin
# For an output timed against a register's clock pin, the router's timer
# takes that pin's early clock arrival for setup and its late one for hold,
# with credit for the clock path that the pin shares with the launch;
# sign-off's timer takes the late arrival for setup and the early one for
# hold, with no credit. The flow's maximum on these outputs is lowered and
# its minimum raised by the difference, which is the reference pin's spread
# less the spread at the H-tree root, at the corner where each check binds
# (setup at the slow, hold at the fast), so that the flow's repairs and
# checks read them as sign-off does. Before the tree there is no reference
# pin.
if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength $outside] > 2} {
    proc clock_spread {pin scene} {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "layout.sdc: no clock arrival at [get_full_name $pin] in $scene"
        }
        expr {$late - $early}
    }
    # a session with one corner takes both from it
    proc corner_named {name} {
        set names [lmap corner [sta::scenes] {$corner name}]
        expr {$name in $names ? $name : [lindex $names 0]}
    }
    # the register nearest the mean at one corner, by the latencies that the
    # constraints' reference is chosen from ({corner {pin latency}})
    proc nearest_mean_register {sinks clock scene} {
        if {![dict exists $sinks $scene]} {
            error "layout.sdc: no register latencies of $clock in $scene"
        }
        set latencies [dict get $sinks $scene]
        set mean [::clock_arrival::mean $latencies]
        set best ""
        dict for {pin latency} $latencies {
            set gap [expr {abs($latency - $mean)}]
            set name [get_full_name $pin]
            if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && [string compare $name $best_name] < 0)} {
                lassign [list $pin $gap $name] best best_gap best_name
            }
        }
        return $best
    }
    set slow [corner_named slow]
    set fast [corner_named fast]
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "layout.sdc: the sign-off helper gives no register latencies"
    }
    set register_latencies [::clock_arrival::sinks clk]
    set setup_reference [nearest_mean_register $register_latencies clk $slow]
    set hold_reference [nearest_mean_register $register_latencies clk $fast]
    set setup_outside [list -clock clk -reference_pin $setup_reference]
    set hold_outside [list -clock clk -reference_pin $hold_reference]
    foreach {ports share} [list $tag_inputs 0.65 [get_ports core_flush_ack] 0.55 \
                               [get_ports dram_drain_ack] 0.50] {
        set_input_delay {*}$setup_outside -max [expr {$share * 714}] $ports
        set_input_delay {*}$hold_outside -min 0 $ports
    }
    set_input_delay {*}$setup_outside -max [expr {0.25 * $shift_period}] [get_ports scan_in]
    set_input_delay {*}$hold_outside -min 0 [get_ports scan_in]
    # In shift mode the divider's gate stays open, axi_clk_out carries clk
    # itself and the bus inputs are timed against clk's reference, while the
    # bus registers stand on the divider's branch. Their hold is set against
    # that reference too, beside func's against axi_clk_out, so that the
    # repairs see the shift mode's hold on them.
    set_input_delay {*}$hold_outside -min 0 -add_delay $axi_inputs

    set root [get_pins htree_root/Y]
    set setup_shift [expr {[clock_spread $setup_reference $slow] - [clock_spread $root $slow]}]
    set hold_shift [expr {[clock_spread $hold_reference $fast] - [clock_spread $root $fast]}]
    foreach {ports share} [list $tag_outputs 0.65 [get_ports core_flush_req] 0.55 \
                               [get_ports dram_drain_req] 0.50 $status_outputs 0.50] {
        set_output_delay {*}$setup_outside -max [expr {$share * 714 - $setup_shift}] $ports
        set_output_delay {*}$hold_outside -min $hold_shift $ports
    }
    set_output_delay {*}$setup_outside -max [expr {0.25 * $shift_period}] [get_ports scan_out]
    set_output_delay {*}$hold_outside -min 0 [get_ports scan_out]
}
