set top $env(SYNTH_TOP)
set reports $env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $env(SYNTH_THREADS)

# libraries
# the kit's cells first, because the first file sets the time unit (ps); the macro's view (ns) comes last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# sources
read_rtl -top $top {*}$env(SYNTH_SOURCES)

# register and cell rules
# Registers stay as written, in their own polarity, so that sign-off's register
# pairing and equivalence checking follow the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the clock
# tree's depth must not be charged to the ports here.
set_clock_latency 0 [all_clocks]

synthesize -effort medium

report_results > $reports/results.rpt
report_estimate -path_count 20 > $reports/estimate.rpt
report_cell_usage -flat > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 -fields {fanout} > $reports/checks.rpt
write_netlist -flat $env(SYNTH_NETLIST)
