source flow/settings.tcl

open_stage $build_dir/5_cts.odb 1
set_dont_use $dont_use_cells

# LAYERS
# Crowding Metal2 slows detailed routing most, so it gets the largest adjustment.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc summary {stage} {
  set summary ""
  foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
    tee -quiet -variable ::line $command
    append summary $::line
  }
  puts "$stage\n$summary"
  return $summary
}

# GLOBAL ROUTE
# No macro extension (run r09): it took every routing cell over and beside the memories out of the count,
# although Metal5 there carries only the supply via stacks. A few cells over capacity would be left
# to the detailed router and stay in the congestion report.
global_route -congestion_report_file $report_dir/6_groute_congestion_first.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
set first [summary "before repair, on global-route parasitics"]

# TIMING REPAIR ON GLOBAL-ROUTE PARASITICS
# Nets between the lane strips run round the memory columns, so they are longer than placement
# estimated (run r10: -4.70 ns setup after routing on a tree that met at placement). Slew and
# capacitance are repaired first, then setup, each followed by legalization and an incremental
# route of the nets that moved. Hold is left to the clock tree stage and the ECO on the routed
# database, because each hold buffer here reroutes its nets globally, and one hold pass at this
# stage had not ended after 20 minutes.
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_setup_without_chains $setup_margin

# Setup repair removes buffers that repair_design put in, which left long lane nets over the
# slew and capacitance limits (run r13), so both are repaired once more.
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion.rpt

# ELECTRICAL ROUNDS
# A net that crosses the memory columns is routed round them, far longer than the straight line
# that repair_design buffers for, so its slew and capacitance are repaired again on its new route
# (run r17b: lane accumulators driving 0.47 pF after two repairs).
set electrical_rounds 3
for {set round 1} {$round <= $electrical_rounds} {incr round} {
  estimate_parasitics -global_routing
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "electrical round $round: $violations slew and capacitance violations"
  if {$violations == 0} {
    break
  }
  repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion.rpt
}
check_placement -verbose
global_connect

# ANTENNAS
# Repair waits for the detailed routes. Here its reroute of 13,812 nets (run r08) stopped with GRT-0232,
# because the incremental global route does not take -allow_congestion.
check_antennas -report_file $report_dir/6_groute_antennas.txt

# TIMING
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $report_dir/6_groute_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $report_dir/6_groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_groute_electrical.txt
set final [summary "after repair, on the final global routes"]
tee -quiet -variable ::area report_design_area
set report [open $report_dir/6_groute.txt w]
puts $report "before repair\n$first\nafter repair\n$final$::area"
close $report

write_stage 6_groute
