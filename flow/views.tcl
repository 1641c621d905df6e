source flow/settings.tcl

set view [from_env VIEW lef]
set view_dir $build_dir/views
set final_odb [from_env VIEW_ODB $build_dir/8_final.odb]
file mkdir $view_dir

# ABSTRACT
# write_abstract_lef gives the pins and the supply straps as they are placed, but its bloated
# obstructions stop at the last shape, short of the east edge, and cover the pins themselves.
# They are replaced by the whole outline on every layer that the block uses, less each pin, so
# that the chip reaches the pins from the edge and TopMetal2 stays free.
proc free_rectangles {die holes} {
  lassign $die left bottom right top
  set holes [lmap hole $holes {
    lassign $hole x0 y0 x1 y1
    list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]
  }]
  set edges [list $left $right]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left < $x1 && $hole_right > $x0} {
        lappend spans [list $hole_bottom $hole_top]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_bottom span_top
      if {$span_bottom > $y} {
        lappend rectangles [list $x0 $y $x1 $span_bottom]
      }
      set y [expr {max($y, $span_top)}]
    }
    if {$y < $top} {
      lappend rectangles [list $x0 $y $x1 $top]
    }
  }

  # Join slabs of equal span
  set joined {}
  foreach rectangle [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]] {
    lassign $rectangle x0 y0 x1 y1
    set key "$y0 $y1"
    if {[dict exists $joined $key] && [lindex [dict get $joined $key] end 2] == $x0} {
      set runs [dict get $joined $key]
      lset runs end 2 $x1
      dict set joined $key $runs
    } else {
      dict lappend joined $key [list $x0 $y0 $x1 $y1]
    }
  }
  return [concat {*}[dict values $joined]]
}

if {$view eq "lef"} {
  read_db $final_odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

  set raw_lef $view_dir/$design.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set stream [open $raw_lef]
  set text [read $stream]
  close $stream
  file delete $raw_lef

  # Only the pin itself is cleared. The router can run a pin's own wire beside the pin, within
  # its spacing (run r35: a Metal2 jog of bin_tdata[23] 0.16 um east of its pin), so a clearance
  # there would leave that wire outside the obstruction.
  set holes [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set obstruction "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    append obstruction "    LAYER $layer ;\n"
    foreach rectangle [free_rectangles $die $layer_holes] {
      append obstruction "      RECT [join [lmap value $rectangle {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
    }
  }
  append obstruction "  END\n"
  if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
    error "no obstruction section in the abstract that write_abstract_lef wrote"
  }

  # Clock pins
  foreach port [list $core_clock_port $apb_clock_port] {
    set pattern "(\n  PIN $port\n    DIRECTION INPUT ;\n    USE )SIGNAL"
    if {[regsub $pattern $text {\1CLOCK} text] != 1} {
      error "clock pin $port not found in the abstract"
    }
  }

  set stream [open $view_dir/$design.lef w]
  puts -nonewline $stream $text
  close $stream
  exit
}

# NETLISTS
if {$view eq "netlist"} {
  read_db $final_odb
  write_verilog -remove_cells $fill_cells $view_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $view_dir/${design}_power.v
  exit
}

# PARASITICS
# Extraction rewrites the routed wires in memory, so every corner has a session of its own.
if {[regexp {^spef_(.*)$} $view -> corner]} {
  if {$corner ni $corners} {
    error "no extraction corner $corner, expected one of $corners"
  }
  if {![file exists $rcx_rules]} {
    error "rules file $rcx_rules not found"
  }
  read_db $final_odb
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rcx_rules
  set factors $view_rc_factors($corner)
  adjust_rc -res_factor [dict get $factors resistance] -cc_factor [dict get $factors capacitance] \
    -gndc_factor [dict get $factors capacitance]
  set spef $view_dir/${design}_$corner.spef
  file delete -force $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics were extracted from $final_odb"
  }
  exit
}

proc read_view_parasitics {} {
  foreach corner $::corners {
    read_spef_checked -corner $corner $::view_dir/${::design}_$corner.spef
  }
}

# CONSTRAINTS
# The SDC is written out after it is read at both corners, so that the chosen reference pins
# and every port budget stand in plain SDC commands.
if {[regexp {^sdc_(.*)$} $view -> mode]} {
  set sdc_file [dict get {func constraints/kinver_ec.sdc shift constraints/kinver_ec_shift.sdc} $mode]
  read_corner_libraries
  read_db $final_odb
  read_view_parasitics
  set ::clock_tree_built 1
  read_constraints
  set name [expr {$mode eq "func" ? $design : "${design}_$mode"}]
  write_sdc -no_timestamp $view_dir/$name.sdc
  exit
}

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc open_corner {corner} {
  if {$corner ni $::corners} {
    error "no timing corner $corner, expected one of $::corners"
  }
  set ::corners [list $corner]
  read_corner_libraries
  read_db $::final_odb
  read_view_parasitics
}

# INPUT SLEWS
# write_timing_model counts the SDC's driving cells into every arc, the clock port's too. The
# models are written with the slew that the driving cell gives at each data input, and with an
# ideal edge at the clock ports, so that the chip's own timing adds its drivers once.
if {[regexp {^slews_(.*)$} $view -> corner]} {
  open_corner $corner
  set ::clock_tree_built 1
  read_constraints
  read_view_parasitics

  set clock_ports [clock_port_names]
  set stream [open $build_dir/${design}_${corner}_slews.tcl w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        set slew [get_property $port slew_${side}_$edge]
        puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew $name]
      }
    }
  }
  close $stream
  exit
}

# TIMING MODELS
# Each corner is written in a session of its own, because with several corners loaded the fast
# model takes the slow clock-to-output.
if {[regexp {^lib_(.*)$} $view -> corner]} {
  open_corner $corner
  # Driving cells are left out, and the slews stand in for them
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints
  source $build_dir/${design}_${corner}_slews.tcl

  # A load set after the parasitics is timed only once they are read again
  read_view_parasitics

  set library $view_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $library

  # AREA, SUPPLIES AND RESETS
  # The model gives the sum of the cell areas, written without its semicolon, and the chip
  # floorplan needs the outline. It writes the supply ports as signal inputs, which become
  # supply pins here. The resets' release is timed by the recovery check of their
  # synchronizers, which the model writes as setup.
  set block [ord::get_db_block]
  set die_box [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set outline_area [expr {double([$die_box dx]) * [$die_box dy] / $dbu / $dbu}]
  set stream [open $library]
  set text [read $stream]
  close $stream
  if {[regsub {(\n    area : )[0-9.eE+-]+ *;?} $text [format {\1%.3f;} $outline_area] text] != 1} {
    error "no cell area in $library"
  }
  if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $text -> voltage]} {
    error "no nominal voltage in $library"
  }
  set voltages ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
    set supply [$bterm getName]
    set pin "\n    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    set pg_pin "\n    pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    \}\n"
    if {[string first $pin $text] < 0} {
      error "supply pin $supply not found in $library"
    }
    set text [string map [list $pin $pg_pin] $text]
    append voltages "  voltage_map ($supply, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
  }
  regsub {\n  nom_voltage +: [0-9.]+;\n} $text "&$voltages" text

  foreach port $reset_ports {
    set start [string first "\n    pin(\"$port\") \{\n" $text]
    set end [string first "\n    \}\n" $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
      error "reset pin $port not found in $library"
    }
    set pin [string range $text $start $end-1]
    set recovery [string map {setup_rising recovery_rising hold_rising removal_rising} $pin]
    if {$recovery eq $pin} {
      error "reset pin $port has no check in $library"
    }
    set text [string replace $text $start $end-1 $recovery]
  }
  set stream [open $library w]
  puts -nonewline $stream $text
  close $stream
  exit
}

error "VIEW must be lef, netlist, spef_CORNER, sdc_MODE, slews_CORNER or lib_CORNER (corners $corners, modes func and shift)"
