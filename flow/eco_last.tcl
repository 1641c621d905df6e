source flow/settings.tcl
source scripts/parasitics.tcl
source scripts/eco_edit.tcl

# LAST SETUP ROUND
# The ECO judges each net that it adds or resizes on its placement estimate, which leaves out the
# route's detours. On r23's routes (trial r23e) it sized up _50775_, an inverter at the foot of the
# tap memory columns on a read into lane 1, and passed the path at its 0.2 ns margin; the inverter's
# routed net was 121 fF, and once routed and extracted the path was 0.04 ns short (0.016 ns at
# sign-off). This round times the ECO's routed result on its own extraction, every net keeping its
# extracted figures, and where setup at the slow corner falls short of the margin, sizes cells on
# those paths up, without new buffers, and with hold guarded. Otherwise it writes the database
# unchanged.
open_extracted_stage $build_dir/7_eco.odb 7_eco 0
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc slacks {} {
  set text ""
  foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
    tee -quiet -variable ::line $command
    append text $::line
  }
  return $text
}
set before [slacks]
puts "7_last: after the ECO, extracted\n$before"
set report [open $report_dir/7_last_before.txt w]
puts $report $before
close $report

# The ECO's reroute can lengthen a memory output that it left unbuffered: in run r27 one grew from
# 43.2 to 75.0 fF beside the buffers of its neighbours, against a limit of 64 fF. Those outputs are
# buffered here as the ECO buffers them.
set crowded [llength [crowded_memory_outputs]]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst >= $last_setup_margin && $crowded == 0} {
  puts [format "7_last: setup %.3f ns at least the margin of %.2f ns, no memory output over its share, nothing to do" \
    $worst $last_setup_margin]
  write_db $build_dir/7_last_unrepaired.odb
  exit
}
puts [format "7_last: setup %.3f ns against a margin of %.2f ns, %d memory outputs over their share" $worst \
  $last_setup_margin $crowded]
eco_begin
puts "7_last: [buffer_memory_outputs last_memory_output] memory outputs buffered"
repair_timing -setup -setup_margin $last_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100
# Hold is repaired only where the sizing left it short, without the flow's hold margin: the ECO
# has met hold with that margin, and on r23's routes a pass with it added 37 buffers on paths
# that sign-off met by 0.04 ns (trial r23f).
repair_timing -hold -hold_margin 0 -setup_margin $last_setup_margin -max_buffer_percent 1
eco_end 7_last
write_db $build_dir/7_last_unrepaired.odb
