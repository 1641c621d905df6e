source flow/settings.tcl

set role [from_env ROLE flat]
set corner [from_env CORNER slow]
set view_dir $build_dir/views
set final_odb [from_env VIEW_ODB $build_dir/8_final.odb]
set ideal [from_env IDEAL 0]
set result_dir $report_dir/compare_models[expr {$ideal ? "_ideal" : ""}]
file mkdir $result_dir

# Ports of every stream and of APB, inputs first
set sample_ports {
  rx_tdata[0] rx_tvalid tx_tready tap_tdata[23] tap_tlast car_tdata[63] car_tuser[0] bin_tready
  apb_paddr[2] apb_pwdata[0] apb_penable
  rx_tready tx_tdata[0] tx_tvalid tap_tready car_tready bin_tdata[31] bin_tlast apb_prdata[0] apb_pready
}

set all_corners $corners
if {$corner ni $corners} {
  error "CORNER must be one of $corners"
}
set corners [list $corner]

proc nanoseconds {seconds} {
  return [expr {$seconds * 1e9}]
}

# The worst path from an input or to an output, with the external arrival or required time
# that the SDC gave it, counted from the clock edge at the clock port.
proc port_timing {port side} {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] == 0} {
    error "no $side path through port $port"
  }
  set end [lindex $ends 0]
  set clock [get_name [get_property $end endpoint_clock]]
  if {[get_property $object direction] eq "input"} {
    set external [nanoseconds [[[$end path] start_path] arrival]]
    set constraint [nanoseconds [$end margin]]
  } else {
    set external [nanoseconds [$end target_clk_delay]]
    set constraint [nanoseconds [$end data_arrival_time]]
  }
  set input [expr {[get_property $object direction] eq "input"}]
  return [dict create slack [nanoseconds [$end slack]] external $external constraint $constraint clock $clock input $input]
}

# With IDEAL set, the SDC is read without its derates and without a driving cell on the clock
# ports, in both the flat and the wrapped session, to show what those two account for.
proc read_sdc_as_compared {} {
  if {$::ideal} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
      set clock_ports {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          lappend clock_ports [get_full_name $source]
        }
      }
      set driven {}
      foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
          lappend driven $port
        }
      }
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $driven
    }
  }
  read_constraints
  if {$::ideal} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
}

proc worst {} {
  set figures {}
  foreach side {max min} {
    dict set figures $side [list [worst_slack -$side] [total_negative_slack -$side]]
  }
  return $figures
}

proc write_results {file results} {
  set stream [open $file w]
  puts $stream [list set results $results]
  close $stream
}

# FLAT BLOCK
# The routed block with the parasitics of the views and the SDC as it stands
if {$role eq "flat"} {
  read_corner_libraries
  read_db $final_odb
  read_spef_checked $view_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc_as_compared
  read_spef_checked $view_dir/${design}_$corner.spef

  set results {}
  foreach port $sample_ports {
    foreach side {max min} {
      dict set results $port $side [port_timing $port $side]
    }
  }
  dict set results {} worst [worst]
  write_results $result_dir/flat_$corner.tcl $results
  exit
}

# CONSTRAINED NETLIST
# The netlist, parasitics and SDC of the views, read without the database
if {$role eq "netlist"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_corner_libraries
  read_verilog $view_dir/$design.v
  link_design $design
  read_spef_checked $view_dir/${design}_$corner.spef
  set sdc_file $view_dir/$design.sdc
  read_constraints
  write_results $result_dir/netlist_$corner.tcl [worst]
  exit
}

# MODEL
# The model is placed alone in a wrapper with the same ports and timed with the same SDC, as the
# chip would time it. Without registers, the SDC's budgets count from the clock at the pin, so
# every slack is moved onto the flat block's reference arrival before it is compared.
if {$role eq "model"} {
  set netlist [open $view_dir/$design.v]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\S+;} [read $netlist]]
  close $netlist
  set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
  if {[llength $names] == 0} {
    error "no ports declared in $view_dir/$design.v"
  }
  set wrapper [open $result_dir/wrapper.v w]
  puts $wrapper "module ${design}_top ([join $names {, }]);"
  foreach declaration $declarations {
    puts $wrapper "  [string trim $declaration]"
  }
  puts $wrapper "  $design u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  read_lef $tech_lef
  read_lef $view_dir/$design.lef
  read_corner_libraries
  read_liberty -corner $corner $view_dir/${design}_$corner.lib
  read_verilog $result_dir/wrapper.v
  link_design ${design}_top
  set ::clock_tree_built 1
  read_sdc_as_compared

  source $result_dir/flat_$corner.tcl
  set rows {}
  foreach port $sample_ports {
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    foreach side {max min} {
      set flat [dict get $results $port $side]
      set model [port_timing $port $side]
      set shift [expr {[dict get $flat external] - [dict get $model external]}]
      set late [expr {$input == ($side eq "max")}]
      dict set model slack [expr {[dict get $model slack] + ($late ? -$shift : $shift)}]
      dict set rows $port $side [dict create flat $flat model $model]
    }
  }
  write_results $result_dir/model_$corner.tcl $rows
  exit
}

# TABLE
# An input's value is the setup or hold time at the pin, which for the flat block is the model's
# corrected by the difference in slack. An output's value is its arrival after the clock edge.
if {$role eq "table"} {
  set all {}
  foreach corner $all_corners {
    source $result_dir/model_$corner.tcl
    dict set all $corner $results
  }
  puts "worst slack and total negative slack (ns)"
  foreach corner $all_corners {
    source $result_dir/flat_$corner.tcl
    set flat [dict get $results {} worst]
    if {$ideal} {
      foreach side {max min} {
        puts [format "%-4s %-3s database %8.3f %9.3f" $corner $side {*}[dict get $flat $side]]
      }
      continue
    }
    source $result_dir/netlist_$corner.tcl
    foreach side {max min} {
      puts [format "%-4s %-3s database %8.3f %9.3f   netlist, SPEF and SDC of the views %8.3f %9.3f" $corner $side \
        {*}[dict get $flat $side] {*}[dict get $results $side]]
    }
  }
  puts ""

  set layout "%-14s %-5s %-7s %-6s %8s %8s %8s %8s %8s"
  puts [format $layout port clock check corner "model" "flat" "model" "flat" "model"]
  puts [format $layout "" "" "" "" "value" "value" "slack" "slack" "- flat"]
  foreach port $sample_ports {
    foreach corner $all_corners {
      foreach side {max min} {
        set row [dict get $all $corner $port $side]
        set flat [dict get $row flat]
        set model [dict get $row model]
        set input [dict get $flat input]
        set difference [expr {[dict get $model slack] - [dict get $flat slack]}]
        set check [dict get {1,max setup 1,min hold 0,max c2q-max 0,min c2q-min} $input,$side]
        set flat_value [expr {$input ? [dict get $model constraint] + $difference : [dict get $flat constraint]}]
        puts [format "%-14s %-5s %-7s %-6s %8.3f %8.3f %8.3f %8.3f %+8.3f" $port [dict get $flat clock] $check $corner \
          [dict get $model constraint] $flat_value [dict get $model slack] [dict get $flat slack] $difference]
      }
    }
  }
  exit
}

error "ROLE must be flat, model, netlist or table"
