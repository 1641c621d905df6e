source flow/settings.tcl
source scripts/parasitics.tcl
source scripts/eco_edit.tcl

# PARASITICS
# The kit's flow gives one rules model, which each corner takes scaled by its own factors, as
# sign-off does (see the extraction stage). Extraction leaves wires that the detailed router rejects
# (DRT-1010, non-orthogonal wire), so it runs in a session of its own. Nets that the repair adds or
# changes are estimated from placement until they are routed.
open_extracted_stage $build_dir/7_route.odb 7_route
set block [ord::get_db_block]
set_dont_use $dont_use_cells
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

set before [summary "routed, extracted"]
set report [open $report_dir/7_eco_before.txt w]
puts $report $before
close $report

# REPAIR
# The edits below are bracketed by eco_begin and eco_end (see the shared edit script).
eco_begin

# MEMORY CLOCKS
# The clock tree stage sets each memory's clock branch on placement estimates, but routing moves
# the branches apart: the tree nets that cross a tap memory column are routed round its foot, up to
# 1,900 um for 230 um between their pins (run r18), which put tap memory clocks up to 0.5 ns after
# the registers that take their reads. Read paths bind, while the memory inputs have nanoseconds to
# spare and need up to 1.06 ns of hold, so a memory clocked earlier gains on both. Here, on the
# extracted routes, each memory whose read setup slack is under the target loses buffers from the
# end of its own chain until the arrival at its clock pin has come forward by the shortfall, as far
# as its input setup slack allows, and never further ahead of the lane registers' mean than the
# clock report's window less a margin (run r20 went 0.84 ns ahead).
proc pin_of {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
set total 0.0
set count 0
foreach cell [all_registers -clock [get_clocks $core_clock_port] -edge_triggered -cells] {
  if {[regexp {^(u_mac_ctrl\.)?g_lane\[\d+\]\.} [get_full_name $cell]]} {
    set total [expr {$total + [get_property [get_pins -of_objects $cell -filter "is_register_clock == 1"] arrival_max_rise]}]
    incr count
  }
}
set lane_mean [expr {$total / $count}]
set earliest [expr {$lane_mean - $eco_memory_lead_limit}]
puts [format "memory clock: lane register mean %.3f ns, memories no earlier than %.3f ns" $lane_mean $earliest]
set memory_cells {}
set memory_clock_edits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  lappend memory_cells [get_cells $name]
  set read [worst_setup -from [get_cells $name]]
  set inputs [worst_setup -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
  set shortfall [expr {$eco_memory_read_slack - $read}]
  set allowed [expr {$inputs - $eco_memory_input_slack}]
  # The chain, from the memory's clock pin back to the tree
  set chain {}
  set iterm [$inst findITerm A_CLK]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match memory_clock_* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  set clock_pin "$name/A_CLK"
  set now [get_property [get_pins $clock_pin] arrival_max_rise]
  set removed 0
  set gain 0.0
  foreach buffer $chain {
    if {$gain >= $shortfall || $gain >= $allowed} {
      break
    }
    set input_arrival [get_property [get_pins [pin_of [$buffer findITerm A]]] arrival_max_rise]
    if {$now - $input_arrival > $allowed || $input_arrival < $earliest} {
      break
    }
    set gain [expr {$now - $input_arrival}]
    incr removed
  }
  if {$removed > 0} {
    set upstream [[[lindex $chain [expr {$removed - 1}]] findITerm A] getNet]
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    foreach buffer [lrange $chain 0 [expr {$removed - 1}]] {
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    $pin connect $upstream
    incr memory_clock_edits
  }
  set after [get_property [get_pins $clock_pin] arrival_max_rise]
  puts [format "memory clock: %s read slack %.3f ns, input slack %.3f ns, %d of %d chain buffers removed, clock %.3f -> %.3f ns" \
    $name $read $inputs $removed [llength $chain] $now $after]
}
puts "memory clock: $memory_clock_edits memories clocked earlier"

# Buffers go one at a time in front of a clock pin, at its instance, until the pin's arrival has
# come later by the figure allowed, or the count runs out. The number added is returned.
proc clock_later {inst pin allowed limit prefix} {
  set before [get_property $pin arrival_max_rise]
  set added 0
  while {$allowed > 0 && $added < $limit} {
    if {[get_property $pin arrival_max_rise] - $before >= $allowed} {
      break
    }
    lassign [$inst getLocation] x y
    set dbu [$::block getDefUnits]
    insert_buffer -buffer_cell $::eco_read_delay_buffer -net [get_nets -of_objects $pin] \
      -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_${added}_net
    incr added
  }
  return $added
}

# READ REGISTERS CLOCKED LATER
# Where a read still misses, the registers that take it are clocked later instead, by buffers in
# front of their clock gate, as far as the paths that leave them allow. The tap update's read
# registers have gates of their own (command_data_q 96, access_rdata_q 24), whose outputs go to
# the memory inputs and across to the APB clock.
set delayed_gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set registers {}
  set nets [list [$output getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set buffer_output [$load findITerm X]
      if {$buffer_output ne "NULL" && [$buffer_output getNet] ne "NULL" && [[$buffer_output getNet] getSigType] eq "CLOCK"} {
        lappend nets [$buffer_output getNet]
      } else {
        lappend registers [get_cells [string map {\\ ""} [$load getName]]]
      }
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set read [worst_setup -from $memory_cells -to $registers]
  if {$read >= $eco_memory_read_slack} {
    continue
  }
  set out [worst_setup -from $registers]
  set allowed [expr {min($eco_memory_read_slack - $read, $out - $eco_read_register_out_slack)}]
  set gate_clock "[string map {\\ ""} [$inst getName]]/CLK"
  set before [get_property [get_pins $gate_clock] arrival_max_rise]
  set added [clock_later $inst [get_pins $gate_clock] $allowed 12 read_clock_$delayed_gates]
  set after [get_property [get_pins $gate_clock] arrival_max_rise]
  puts [format "memory clock: %s, %d registers, read slack %.3f ns, out slack %.3f ns, %d buffers, clock %.3f -> %.3f ns" \
    [$inst getName] [llength $registers] $read $out $added $before $after]
  if {$added > 0} {
    incr delayed_gates
  }
}
puts "memory clock: $delayed_gates clock gates of read registers clocked later"

# PORT REGISTERS
# Port budgets count from the mean clock arrival at all the clock's registers, and the
# specification holds each register on a port path within a window of that mean at every corner.
# The tree balances the port registers with the rest, so the ECO edits none of their clocks and
# only lists those outside the window. Arrivals here are late ones at the slow corner.
source scripts/port_registers.tcl
set core_registers [dict create]
set core_clock_pins {}
foreach cell [all_registers -clock [get_clocks $core_clock_port] -edge_triggered -cells] {
  dict set core_registers [[sta::sta_to_db_inst $cell] getId] 1
  if {[get_property $cell ref_name] ni $macro_masters} {
    lappend core_clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
}
set total 0.0
foreach pin $core_clock_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set port_mean [expr {$total / [llength $core_clock_pins]}]
set outside 0
set port_count 0
dict for {id inst} [port_registers $block [list $core_clock_port $apb_clock_port]] {
  if {![dict exists $core_registers $id]} {
    continue
  }
  incr port_count
  set name [string map {\\ ""} [$inst getName]]
  set arrival [get_property [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] arrival_max_rise]
  if {abs($arrival - $port_mean) > $port_register_window} {
    puts [format "port registers: %s clock %.3f ns, %+.3f ns from the mean" $name $arrival [expr {$arrival - $port_mean}]]
    incr outside
  }
}
puts [format "port registers: %d of %d core clock port registers outside %.2f ns of the mean %.3f ns" \
  $outside $port_count $port_register_window $port_mean]

# The margins cover the difference between this extraction and sign-off's, which read setup 0.15 ns
# worse and a few capacitances 5% higher than here (run r17c).
repair_electrical -slew_margin $eco_design_margin -cap_margin $eco_design_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
# Rebuffer chains are only counted here, because remove_buffers on routed nets inside the
# incremental global route stops it with GRT-0703 (run r27).
puts "rebuffer chains: [llength [rebuffer_chains 3]] buffers in chains of three or more, left in place"
# HOLD
# Hold buffers go first only where the setup slack of their loads has room for them. Unguarded, the
# repair put four on one tap update path in run r24 (2.95 ns at the slow corner, behind the read
# registers' later clock), which left it 0.043 ns short of setup at sign-off. The second pass repairs
# whatever the first could not place, setup or not, and the setup passes below recover what it costs.
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -max_buffer_percent 10
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 10

# Hold buffers can land far from their loads (run r13: one drove 403 fF), so slew and capacitance
# are repaired again before the last setup pass.
repair_electrical -slew_margin $eco_design_margin -cap_margin $eco_design_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
puts "rebuffer chains: [llength [rebuffer_chains 3]] buffers in chains of three or more, left in place"

# STRONGER DRIVERS
# repair_design left a few nets over their limits on the extracted routes: the tap memories' control
# pins sit halfway up the column, some 390 um from drivers at its foot, and a buf_1 drove A_MEN at
# 0.92 ns against the memory's 0.595 ns (run r18); a lane register drove 303 fF against 300 fF at
# sign-off. The driver of each memory input whose slew, and of each net whose capacitance, exceeds
# its limit less the ECO's margin takes the next larger size of its cell, in rounds.
proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${stem}*] {
    set candidate [get_property $cell name]
    if {[regexp "^${stem}(\[0-9\]+)\$" $candidate -> other] && $other > $size &&
        [lsearch $::dont_use_cells $candidate] < 0 && ($best eq "" || $other < $best_size)} {
      set best $candidate
      set best_size $other
    }
  }
  return $best
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# Memory inputs sit far up the columns, and a driver that repair adds in this stage is judged on
# estimated wires: a buf_1 drove a tap memory's A_DIN over 210 um at 0.80 ns, against 0.595 ns, at
# sign-off (run r23). Every driver of a memory input net longer than the figure below is given drive 4
# at least.
set memory_input_long_net 100
set long_drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
      [tcl::mathfunc::min {*}$ys]) / double([$block getDefUnits])}]
    if {$span <= $memory_input_long_net} {
      continue
    }
    while {[regexp {_([0-9]+)$} [[$driver getMaster] getName] -> size] && $size < 4} {
      set bigger [next_size [[$driver getMaster] getName]]
      if {$bigger eq ""} {
        break
      }
      puts "ECO: [$driver getName] [[$driver getMaster] getName] -> $bigger, memory input net of [format %.0f $span] um"
      $driver swapMaster [[ord::get_db] findMaster $bigger]
      incr long_drivers
    }
  }
}
puts "ECO: $long_drivers size steps on drivers of long memory input nets"

set fraction [expr {1 - $eco_design_margin / 100.0}]
set memory_slew_limit [expr {$fraction * $memory_input_slew_limit}]
set cell_cap_limit [expr {$fraction * $unit_capacitance_limit}]
set strengthened 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  # A limit on the design applies to every pin below its own, so the reports list every pin over
  # the tightened figure; each is then judged against its own limit.
  set_max_transition $memory_slew_limit [current_design]
  tee -quiet -variable slews {report_check_types -max_slew -violators}
  set_max_capacitance $cell_cap_limit [current_design]
  tee -quiet -variable capacitances {report_check_types -max_capacitance -violators}
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  foreach line [split $slews "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin slew]} {
      set iterm [sta::sta_to_db_pin [get_pins $name/$pin]]
      if {[[[$iterm getInst] getMaster] getName] ni $macro_masters} {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver ne ""} {
        dict set drivers [$driver getName] $driver
      }
    }
  }
  foreach line [split $capacitances "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin capacitance]} {
      set inst [[sta::sta_to_db_pin [get_pins $name/$pin]] getInst]
      if {![regexp {_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
        continue
      }
      if {$capacitance > $cell_cap_limit * $size} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  puts "ECO: driver round $round, [dict size $drivers] drivers over their limits less the margin"
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name driver} $drivers {
    set bigger [next_size [[$driver getMaster] getName]]
    if {$bigger ne ""} {
      puts "ECO: [$driver getName] [[$driver getMaster] getName] -> $bigger"
      $driver swapMaster [[ord::get_db] findMaster $bigger]
      incr strengthened
    }
  }
}
puts "ECO: $strengthened drivers given a larger size"

# MEMORY OUTPUTS
puts "ECO: [buffer_memory_outputs memory_output] memory outputs buffered"

eco_end 7_eco
write_db $build_dir/7_eco_unrepaired.odb
