source flow/settings.tcl
source scripts/parasitics.tcl

# The stage is the ECO (7_eco) or its last setup round (7_last), from the database that the
# round wrote before its antennas were repaired.
set stage [from_env ECO_STAGE 7_eco]
if {$stage ni {7_eco 7_last}} {
  error "ECO_STAGE $stage is neither 7_eco nor 7_last"
}

# Antenna repair and routing time nothing, so the SDC is read only after extraction (see
# open_extracted_stage), and the reports below take the port budgets' reference as sign-off does.
set ::clock_tree_built 1
read_corner_libraries
read_db $build_dir/${stage}_unrepaired.odb
set_rc_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

# ANTENNAS
set violations [check_antennas -report_file $report_dir/${stage}_antennas.txt]
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
  set violations [check_antennas -report_file $report_dir/${stage}_antennas.txt]
  puts "antenna round $round: $violations nets left"
}

write_stage $stage

# TIMING
extract_stage $stage
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $report_dir/${stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $report_dir/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
set after ""
foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
  tee -quiet -variable ::line $command
  append after $::line
}
puts "after $stage, extracted\n$after"
set before [open $report_dir/${stage}_before.txt]
set report [open $report_dir/$stage.txt w]
puts $report "before $stage, extracted\n[read $before]\nafter $stage, extracted\n$after"
close $before
close $report
