source flow/settings.tcl

open_stage $build_dir/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# COLUMN WALLS
set walls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    lappend walls [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set walls [lsort -integer -index 0 $walls]
set merged {}
foreach wall $walls {
  lassign $wall x1 x2 y1 y2
  if {[llength $merged] > 0 && $x1 - [lindex $merged end 1] < [expr {$cts_cluster_diameter * [$block getDefUnits]}]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
  } else {
    lappend merged $wall
  }
}
set walls $merged

proc column_side {x y} {
  set side 0
  foreach wall $::walls {
    lassign $wall x1 x2 y1 y2
    if {$y < $y1 || $y > $y2} {
      return -1
    }
    if {$x >= $x2 || ($x > $x1 && $x - $x1 > $x2 - $x) } {
      incr side
    }
  }
  return $side
}

set core [$block getCoreArea]

# CLOCK GATES BESIDE THEIR REGISTERS
# A clock gate whose registers all lie on one side of the columns moves to their centroid, so that
# its gated tree starts among them. Placed by its enable logic, a lane gate sat 150 to 340 um from
# its registers, and the detour of such a trunk clocked lane 3's accumulators 0.9 ns late on the
# global routes (run r17b).
set moved_gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sides {}
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] ok x y
      lappend sides [column_side $x $y]
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads == 0 || [llength [lsort -unique $sides]] != 1} {
    continue
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  incr moved_gates
}
detailed_placement
puts "clock gates moved to their registers: $moved_gates"

# MEMORY CLOCK PINS
# The memories are taken off the clock while the tree is built, and each then gets a branch of its
# own on its side of the columns. The tree builder had clustered memories that face each other
# across two columns, and the branch to g_tap_ram[1].u_tap_ram_b crossed them twice, 0.61 ns after
# the lane registers once routed (run r13).
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend memory_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# CLOCK TREE
# The core clock's tree is grown from the floorplan (flow/clock_tree.tcl). The tree builder buffers
# the APB clock alone. Liberty's fanout limit of 8 binds clock nets too, so
# leaf clusters hold 8 sinks at most. No non-default rule, because repair_timing after the tree can
# stop with ODB-0445 on one. The clock gates are clustered within the register cluster diameter,
# since clusters of gates across a region made leaf nets that crossed it.
source flow/clock_tree.tcl
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets

# MEMORY CLOCK BRANCHES
# Each memory gets a branch of its own from the nearest buffer of the ungated tree on its side of
# the columns: a chain of buffers spread toward its clock pin, as long as it takes on placement
# estimates to meet the registers' mean arrival.
proc ungated_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock $core_clock_port -clock_pins] {
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
# The memories are clocked a little ahead of the registers, because their reads bind (run r17c: -0.26 ns
# at sign-off from A_DOUT), while their inputs had more than 3 ns to spare.
set mean [expr {$total / $count}]
set target [expr {$mean - $memory_clock_advance}]
puts "memory clock: mean register arrival [format %.3f $mean] ns at $count clock pins, target [format %.3f $target] ns"

set sources {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" &&
      [string match sg13g2_buf_* [[$inst getMaster] getName]] && [ungated_root $inst] eq $core_clock_port} {
    lappend sources $inst
  }
}

set chain_master [$db findMaster $memory_clock_buffer]
set memory_buffers 0
foreach entry $memory_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] ok pin_x pin_y
  set side [column_side $pin_x $pin_y]
  set best ""
  foreach inst $sources {
    lassign [[$inst findITerm X] getAvgXY] ok x y
    if {[column_side $x $y] != $side || [arrival [iterm_name [$inst findITerm X]]] > $target - $memory_clock_step} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no buffer of the ungated tree beside [[$pin getInst] getName]"
  }
  lassign [[$best findITerm X] getAvgXY] ok source_x source_y

  # The chain ends beside the memory's pin edge, on the side that faces the source.
  set macro [[$pin getInst] getBBox]
  set step [expr {round(($macro_halo + 1) * $dbu)}]
  set end_x $pin_x
  set end_y $pin_y
  if {abs($pin_x - [$macro xMin]) < $step || abs($pin_x - [$macro xMax]) < $step} {
    set end_x [expr {$source_x < $pin_x ? [$macro xMin] - $step - [$chain_master getWidth] : [$macro xMax] + $step}]
  } else {
    set end_y [expr {$source_y < $pin_y ? [$macro yMin] - $step - [$chain_master getHeight] : [$macro yMax] + $step}]
  }
  set end_x [expr {min(max($end_x, [$core xMin]), [$core xMax] - [$chain_master getWidth])}]
  set end_y [expr {min(max($end_y, [$core yMin]), [$core yMax] - [$chain_master getHeight])}]

  # The chain grows or shrinks by one buffer until the memory's arrival is within half a step.
  set length [expr {max(1, int(round(($target - [arrival [iterm_name [$best findITerm X]]]) / $memory_clock_step)))}]
  set chain {}
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $chain {
      odb::dbInst_destroy $inst
    }
    foreach net [$block getNets] {
      if {[string match "memory_clock_${memory_buffers}_*" [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    set chain {}
    set previous [[$best findITerm X] getNet]
    for {set index 0} {$index < $length} {incr index} {
      set inst [odb::dbInst_create $block $chain_master "memory_clock_${memory_buffers}_$index"]
      [$inst findITerm A] connect $previous
      set previous [odb::dbNet_create $block "memory_clock_${memory_buffers}_net_$index"]
      $previous setSigType CLOCK
      [$inst findITerm X] connect $previous
      set fraction [expr {($index + 1.0) / $length}]
      $inst setLocation [expr {round($source_x + ($end_x - $source_x) * $fraction)}] \
        [expr {round($source_y + ($end_y - $source_y) * $fraction)}]
      $inst setPlacementStatus PLACED
      lappend chain $inst
    }
    $pin connect $previous
    estimate_parasitics -placement
    set offset [expr {[arrival [iterm_name $pin]] - $target}]
    if {abs($offset) <= $memory_clock_step / 2 || ($offset < 0 && $length >= 24) || ($offset > 0 && $length == 1)} {
      break
    }
    incr length [expr {$offset < 0 ? 1 : -1}]
  }
  puts [format "memory clock: %s from %s, %d buffers over %.0f um, %+.3f ns from the target" [[$pin getInst] getName] \
    [$best getName] $length [expr {$best_distance / double($dbu)}] $offset]
  incr memory_buffers
}

# READ REGISTER STEPS
# A useful-skew step of the tree itself. Tap memories take 5.5 ns from clock to output at the slow
# corner, and their reads cross the columns to the tap update at their foot. Before the ECO, on the
# extracted routes, the APB read-back into the tap update's read-data registers missed by 0.85 ns
# (run r29), and the ECO clocked their gate 1.09 ns later by a chain of 11 buffers, one net of which
# the router then took round a crowded band (the clock report's only detour). Those registers'
# outputs go to the APB clock, timed without clock latency, and the data registers' to memory
# inputs, which have nanoseconds to spare. So here each clock gate whose registers take a memory read
# with less than tree_read_slack on placement estimates is clocked later by delay buffers in front of
# its clock pin, one at a time, by the shortfall or as far as its registers' own outputs keep
# tree_read_out_slack, whichever is less, to within half a delay buffer. A
# gate that serves a port register is left alone, since the specification holds those at the mean.
# The clock report lists the registers behind these steps (cells clk_step_*) with their offsets.
source scripts/port_registers.tcl
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend nets [$output getNet]
      } else {
        lappend registers [$iterm getInst]
      }
    }
  }
  return $registers
}
estimate_parasitics -placement
set memory_cells [get_cells -filter "ref_name == $tap_master || ref_name == $bin_master"]
set port_ids [port_registers $block [list $core_clock_port $apb_clock_port]]
set stepped_gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [clock_port [$inst findITerm CLK]] ne $core_clock_port} {
    continue
  }
  set registers [gated_registers $inst]
  set ports [llength [lmap register $registers {expr {[dict exists $port_ids [$register getId]] ? 1 : [continue]}}]]
  set cells [lmap register $registers {get_cells [string map {\\ ""} [$register getName]]}]
  set read [worst_setup -from $memory_cells -to $cells]
  if {$ports > 0 || $read >= $tree_read_slack} {
    continue
  }
  set out [worst_setup -from $cells]
  set allowed [expr {min($tree_read_slack - $read, $out - $tree_read_out_slack)}]
  set name [string map {\\ ""} [$inst getName]]
  set before [arrival $name/CLK]
  set count 0
  while {$count < 16 && [arrival $name/CLK] - $before + $clock_pad_step / 2 <= $allowed} {
    pad [$inst findITerm CLK] 1 clk_step_${stepped_gates}_$count
    estimate_parasitics -placement
    incr count
  }
  if {$count > 0} {
    incr stepped_gates
  }
  puts [format "read step: %s, %d registers, read slack %.3f ns, out slack %.3f ns, %d delay buffers, clock %.3f -> %.3f ns" \
    $name [llength $registers] $read $out $count $before [arrival $name/CLK]]
}
puts "read step: $stepped_gates clock gates clocked later"

# CLOCK FANOUT
# The tree builder can leave 16 loads on the root buffer of a gated tree (run r10), against the
# kit's fanout limit of 8. The loads of such a net are split, by position, between new buffers
# of the driver's size, which adds the same stage in front of every load.
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= $clock_fanout_limit} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set groups [expr {([llength $loads] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach member $members {
      lassign $member load_x load_y iterm
      lappend pins [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      incr x $load_x
      incr y $load_y
    }
    set dbu [$block getDefUnits]
    set name "clksplit_${split_buffers}"
    insert_buffer -buffer_cell [$master getName] -net [get_nets [string map {\\ ""} [$net getName]]] -load_pins $pins \
      -location [list [expr {$x / double([llength $members]) / $dbu}] [expr {$y / double([llength $members]) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    incr split_buffers
  }
}
puts "clock fanout: $split_buffers buffers added"

# CLOCK BUFFERS BESIDE THEIR LOADS
# The tree builder puts buffers at tree nodes that can lie over a tap memory column, and the
# legalizer then moves each to the nearer side, so a chain of delay buffers could cross a column
# several times (run r10: four crossings on the way to a tap memory, 0.6 ns each at the fast
# corner). A clock buffer whose loads all lie on one side of a column is moved to that side,
# from the leaves up, until no buffer moves. Columns closer than a leaf cluster count as one.
# Loads are taken at their pins, because a memory's clock pin lies on the face of the column
# that it serves.
set margin [expr {round(($macro_halo + 1) * [$block getDefUnits])}]
set moved_buffers 0
for {set pass 0} {$pass < 20} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    set own [column_side $x $y]
    if {$own < 0} {
      continue
    }
    set sides {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend sides [column_side [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2]]
      }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1 || $sides == -1 || $sides == $own} {
      continue
    }
    set left [expr {$sides == 0 ? [$core xMin] : [lindex $walls [expr {$sides - 1}] 1] + $margin}]
    set right [expr {$sides == [llength $walls] ? [$core xMax] : [lindex $walls $sides 0] - $margin}]
    set right [expr {$right - [[$inst getMaster] getWidth]}]
    $inst setLocation [expr {min(max($x, $left), $right)}] $y
    incr moved
  }
  incr moved_buffers $moved
  if {$moved == 0} {
    break
  }
}
puts "clock buffers moved beside their loads: $moved_buffers in [expr {$pass + 1}] passes"

# Port budgets are taken from the built tree, so the SDC is read again before any repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_skew > $report_dir/5_cts_skew.txt

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_setup_without_chains $setup_margin

# The memory inputs need up to 1.06 ns of hold at the slow corner, so hold is repaired across
# both corners and with margin, not at the fast corner alone.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 30
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_setup_without_chains $setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set memories [get_cells -filter "ref_name == $tap_master || ref_name == $bin_master"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
report_checks -path_delay min -scenes slow -to $memory_inputs -group_path_count 20 -format end \
  > $report_dir/5_cts_memory_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $report_dir/5_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $report_dir/5_cts_hold.txt

set summary ""
foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min} report_design_area} {
  tee -quiet -variable ::line $command
  append summary $::line
}
puts $summary
set report [open $report_dir/5_cts.txt w]
puts $report $summary
close $report

write_stage 5_cts
