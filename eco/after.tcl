# A round's figures after its route: the routed database (ECO_IN) is extracted in a session of its own, and
# its figures are printed beside those that the round's session took before the edit (ECO_BEFORE_FIGURES).
# ECO_OUT only names the parasitics' files; no database is written.
source eco/session.tcl

set input [open $::env(ECO_BEFORE_FIGURES)]
set before [read $input]
close $input
set after [figures]
puts "routed, after the round"
print_figures $before $after
puts "port budgets from [join [lmap clock {core_clk fab_clk} {get_full_name [lindex [at_mean_arrival $clock] end]}] {, }]"
puts "mean clock arrival after [join [clock_means] {, }] ps"
puts "worst setup paths after the round"
report_checks -path_delay max -group_path_count 5 -format end
