source flow/settings.tcl
source scripts/parasitics.tcl

# PARASITICS
# Extraction rewrites the routed wires in memory, so it runs in a session of its own and the
# database is never written after it. The kit's flow gives one rules model, and each timing corner
# takes it scaled by that corner's factors, as the hand-off views and sign-off do: extracted at
# nominal, the ECO read slow corner setup 0.125 ns better than sign-off on an input port path (trial
# r24c: +0.10 ns against -0.025 ns).
set stage [from_env STAGE 7_route]
read_db $build_dir/$stage.odb

use_kit_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set resistance 1.0
set capacitance 1.0
foreach corner $corners {
  set factors $view_rc_factors($corner)
  set next_resistance [dict get $factors resistance]
  set next_capacitance [dict get $factors capacitance]
  adjust_rc -res_factor [expr {$next_resistance / $resistance}] \
    -cc_factor [expr {$next_capacitance / $capacitance}] -gndc_factor [expr {$next_capacitance / $capacitance}]
  set resistance $next_resistance
  set capacitance $next_capacitance
  write_spef $build_dir/${stage}_$corner.spef
}
