source flow/settings.tcl
source scripts/parasitics.tcl
source scripts/eco_edit.tcl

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

# PIN DIODES
# repair_antennas legalizes its diode from a spot of its own, and in a crowded strip the diode can
# land far from the gate that it should protect, where the router joins it to the part of the net
# that the driver already protects. In run r34 five diodes stood 90 um from a scan input whose
# Metal4 ratio stayed at 206 against 200. Each pin still in violation after the rounds gets a diode
# placed from the pin itself, with every other cell held in place.
proc violating_pins {report_file} {
  set pins {}
  set stream [open $report_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current $pin
    } elseif {[string match *(VIOLATED)* $line] && $current ni $pins} {
      lappend pins $current
    }
  }
  close $stream
  return $pins
}

if {$violations > 0} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set pins [violating_pins $report_dir/${stage}_antennas.txt]
  eco_begin
  set index 0
  foreach pin $pins {
    set cut [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$cut - 1}]]] findITerm [string range $pin [expr {$cut + 1}] end]]
    lassign [$iterm getAvgXY] ok x y
    set diode [odb::dbInst_create $block $diode_master pin_diode_${stage}_$index]
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr index
  }
  eco_end ${stage}_pin_diodes
  set violations [check_antennas -report_file $report_dir/${stage}_antennas.txt]
  puts "pin diodes: $index placed, $violations nets left"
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
