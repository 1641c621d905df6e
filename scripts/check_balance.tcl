source flow/settings.tcl

set design_file [from_env DESIGN $build_dir/4_place.odb]
set stage_file [from_env STAGES flow/stages.tcl]
set spread_limit [from_env BALANCE_LIMIT 1.3]

# LOAD
foreach file [list $design_file $stage_file] {
  if {![file exists $file]} {
    puts "FAIL balance: $file not found"
    exit 1
  }
}
source $stage_file
if {![info exists stages] || [llength $stages] == 0} {
  puts "FAIL balance: $stage_file lists no stage"
  exit 1
}

if {[file extension $design_file] eq ".odb"} {
  open_stage $design_file
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
      set routed 1
      break
    }
  }

  # A routed database is timed on its built tree, with the parasitics of its routes.
  if {$routed} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
  }
  source scripts/parasitics.tcl
  if {[catch {load_parasitics $report_dir/check_balance.spef} source]} {
    puts "FAIL balance: parasitics not read: $source"
    exit 1
  }
  if {$routed} {
    puts "parasitics $source, clocks propagated"
  }
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_corner_libraries
  read_verilog $design_file
  link_design $design
  read_constraints
}

# ENDPOINTS
set endpoints {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  lappend endpoints [list [get_full_name [get_cells -of_objects $pin]] [get_property $pin slack_max]]
}

# STAGES
set failures {}
set worst {}
foreach {stage pattern} $stages {
  set matched 0
  set slack 1e30
  set register none
  foreach endpoint $endpoints {
    lassign $endpoint name endpoint_slack
    if {![regexp $pattern $name]} continue
    incr matched
    if {$endpoint_slack < $slack} {
      set slack $endpoint_slack
      set register $name
    }
  }
  if {$matched == 0} {
    lappend failures "stage $stage matches no register ($pattern)"
  } elseif {$slack > 1e20} {
    lappend failures "stage $stage has no constrained endpoint"
  } else {
    lappend worst [list $stage $slack $matched $register]
  }
}

# VERDICT
puts [format "%-20s %9s %6s  %s" stage slack_ns flops worst_register]
foreach row [lsort -real -index 1 $worst] {
  lassign $row stage slack matched register
  puts [format "%-20s %9.3f %6d  %s" $stage $slack $matched $register]
}
if {[llength $worst]} {
  set slacks [lmap row $worst {lindex $row 1}]
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  if {$spread > $spread_limit} {
    lappend failures [format "worst slacks spread over %.3f ns, more than %.1f ns" $spread $spread_limit]
  }
}
if {[llength $failures]} {
  puts "FAIL balance: [join $failures {; }]"
  exit 1
}
puts [format "PASS balance: worst slacks of %d stages lie within %.3f ns" [llength $worst] $spread]
