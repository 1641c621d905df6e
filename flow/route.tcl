source flow/settings.tcl

open_stage $build_dir/6_groute.odb 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# MIRRORING
# optimize_mirroring breaks ties by the addresses of the nets, which differ from run to run once a
# session has made and removed nets: runs r23, r24 and r26 parted at it on one flop's orientation.
# It runs here, on the database as read, where it repeats, and the moved pins' nets are routed
# again globally.
global_route -start_incremental
optimize_mirroring
global_route -end_incremental

# FILL
# Fill goes in before detailed routing, where it routes clean. Decap cells are left out, because
# they break Metal1 spacing in this kit.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1

write_db $build_dir/7_route_unrepaired.odb

# ANTENNAS
# Diodes go in beside the offending gates on the routed database, and the router then mends the nets
# that they touch. The fill comes out first, or the diodes find no free site. A round leaves a few
# nets whose new routes break the rule again (7 of 126 in run r10), so rounds repeat until none is
# left or the round limit is reached.
set violations [check_antennas -report_file $report_dir/7_route_antennas_before.txt]
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
  set violations [check_antennas -report_file $report_dir/7_route_antennas_round$round.txt]
  puts "antenna round $round: $violations nets left"
}
check_antennas -report_file $report_dir/7_route_antennas.txt

# TIMING
estimate_parasitics -global_routing
set summary ""
foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
  tee -quiet -variable ::line $command
  append summary $::line
}
puts $summary
set report [open $report_dir/7_route.txt w]
puts $report $summary
close $report

write_stage 7_route
