# REGIONS
# The tap memory columns stand on one foot line and their supply stacks leave no horizontal track
# across them, so the tree reaches each region between the columns from the south band below.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set ladder {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lappend ladder [$inst getBBox]
  }
}
set ladder [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $ladder]
set foot [[lindex $ladder 0] yMin]

set regions [list \
  west_band [$core xMin] $foot [[lindex $ladder 0] xMin] [$core yMax] \
  east_region [[lindex $ladder end] xMax] $foot [$core xMax] [$core yMax]]
for {set column 0} {$column < [llength $ladder] / 2} {incr column} {
  set west [lindex $ladder [expr {2 * $column}]]
  set east [lindex $ladder [expr {2 * $column + 1}]]
  lappend regions lane_strip_$column [$west xMax] $foot [$east xMin] [$core yMax]
}
set south_parts [expr {int(ceil(([$core xMax] - [$core xMin]) / ($clock_south_span * $dbu)))}]
set south_step [expr {([$core xMax] - [$core xMin]) / $south_parts}]
for {set part 0} {$part < $south_parts} {incr part} {
  set x1 [expr {[$core xMin] + $part * $south_step}]
  lappend regions south_band_$part $x1 [$core yMin] [expr {$x1 + $south_step}] $foot
}

proc clock_region {x y} {
  foreach {name x1 y1 x2 y2} $::regions {
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $name
    }
  }
  error "no clock region holds ($x, $y)"
}

# SINKS BY REGION
set clock_net [$block findNet $core_clock_port]
foreach {name x1 y1 x2 y2} $regions {
  set sinks($name) {}
}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] ok x y
  lappend sinks([clock_region $x $y]) $iterm
}

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net is named after its driver with _net added. Named like an instance, its internal nodes in
# SPEF (name:index) read as pins of that instance and were dropped (STA-1652 on run r28's views).
proc drive {inst} {
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# BALANCED GROUPS
# Sinks are split by halving the longer side of their box, with counts in proportion, so that
# groups are compact and alike in size.
proc split_groups {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $items] * double($first) / $count))}]
  set cut [expr {min(max($cut, 1), [llength $items] - 1)}]
  return [concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $items $cut end] [expr {$count - $first}]]]
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc sink_item {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y $iterm]
}

# Every sink of a tree grown here sits exactly levels buffers below its net, fanout at most
# clock_fanout_limit: a small group gets a chain of single buffers, which pads it to the depth of
# the large ones. The last level is of the given master, the others of the branch buffer.
proc grow {net items levels prefix master} {
  if {$levels == 0} {
    foreach item $items {
      [lindex $item 2] connect $net
    }
    return
  }
  set span [expr {int(pow($::clock_fanout_limit, $levels))}]
  set count [expr {min($::clock_fanout_limit, max(1, ([llength $items] + $span - 1) / $span))}]
  set level_master [expr {$levels == 1 ? $master : $::clock_branch_buffer}]
  set index 0
  foreach group [split_groups $items $count] {
    lassign [centre $group] x y
    set inst [place_buffer ${prefix}_$index $level_master $x $y]
    [$inst findITerm A] connect $net
    grow [drive $inst] $group [expr {$levels - 1}] ${prefix}_$index $master
    incr index
  }
}

# GATED TREES
# A clock gate drives one buffer beside it, so that its weak output sees no long wire, and its
# registers sit clock_gated_levels buffers further down.
set gate_index 0
foreach {name x1 y1 x2 y2} $regions {
  set region_items($name) {}
  set free_items($name) {}
}
foreach {name x1 y1 x2 y2} $regions {
  foreach iterm $sinks($name) {
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
      lappend free_items($name) [sink_item $iterm]
      continue
    }
    set items {}
    foreach load [[$output getNet] getITerms] {
      if {$load ne $output} {
        lappend items [sink_item $load]
        $load disconnect
      }
    }
    lassign [$inst getLocation] x y
    set driver [place_buffer clk_gated_$gate_index $clock_branch_buffer $x $y]
    [$driver findITerm A] connect [$output getNet]
    grow [drive $driver] $items $clock_gated_levels clk_gated_$gate_index $clock_leaf_buffer
    lappend region_items($name) [sink_item $iterm]
    incr gate_index
  }
}

# BRANCHES
# Each region's branch buffer stands at the centre of its sinks. The registers that no gate
# serves hang in groups below one buffer each, one level deeper than below a gate's own buffer,
# so that both count the same stages, and the region's gates and groups share one level of
# buffers below the branch.
set branches {}
set free_span [expr {int(pow($clock_fanout_limit, $clock_gated_levels))}]
foreach {name x1 y1 x2 y2} $regions {
  if {[llength $sinks($name)] == 0} {
    continue
  }
  foreach iterm $sinks($name) {
    $iterm disconnect
  }
  set group_count [expr {([llength $free_items($name)] + $free_span - 1) / $free_span}]
  set index 0
  foreach group [split_groups $free_items($name) $group_count] {
    if {[llength $group] == 0} {
      continue
    }
    lassign [centre $group] x y
    set inst [place_buffer clk_free_${name}_$index $clock_branch_buffer $x $y]
    grow [drive $inst] $group [expr {$clock_gated_levels + 1}] clk_free_${name}_$index \
      $clock_leaf_buffer
    lappend region_items($name) [sink_item [$inst findITerm A]]
    incr index
  }
  lassign [centre $region_items($name)] x y
  set inst [place_buffer clk_branch_$name $clock_branch_buffer $x $y]
  grow [drive $inst] $region_items($name) 1 clk_${name} $clock_branch_buffer
  lappend branches [list [lindex [$inst getLocation] 0] $inst $name]
  puts [format "clock branch: %-14s %4d gates %5d other registers" $name \
    [expr {[llength $region_items($name)] - $index}] [llength $free_items($name)]]
}
set branches [lsort -integer -index 0 $branches]

# TRUNK
# The trunk runs along the south band just below the foot line: spines each feed up to
# clock_spine_fanout branches next to each other, and a centre buffer feeds the spines.
set band_y [expr {$foot - round($clock_band_offset * $dbu)}]
set spine_count [expr {([llength $branches] + $clock_spine_fanout - 1) / $clock_spine_fanout}]
set spines [split_groups [lmap branch $branches {list [lindex $branch 0] $band_y [lindex $branch 1]}] $spine_count]
set spine_index 0
set spine_insts {}
foreach group $spines {
  set sum_x 0
  foreach branch $group {
    incr sum_x [lindex $branch 0]
  }
  set inst [place_buffer clk_trunk_spine_$spine_index $clock_trunk_buffer [expr {$sum_x / [llength $group]}] $band_y]
  set net [drive $inst]
  foreach branch $group {
    [[lindex $branch 2] findITerm A] connect $net
  }
  lappend spine_insts $inst
  incr spine_index
}

set sum_x 0
foreach inst $spine_insts {
  incr sum_x [lindex [$inst getLocation] 0]
}
set centre [place_buffer clk_trunk_centre $clock_trunk_buffer [expr {$sum_x / [llength $spine_insts]}] $band_y]
set centre_net [drive $centre]
foreach inst $spine_insts {
  [$inst findITerm A] connect $centre_net
}

# ROOT
# The root buffer stands at the clock pin, and repeaters carry its net up the west edge to the
# band and along it to the centre buffer, one every clock_trunk_distance.
set pin_box [[$block findBTerm $core_clock_port] getBBox]
set root_x [$core xMin]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root [place_buffer clk_root $clock_root_buffer $root_x $root_y]
[$root findITerm A] connect $clock_net
set rise [expr {abs($band_y - $root_y)}]
set run [expr {abs([lindex [$centre getLocation] 0] - $root_x)}]
set repeaters [expr {int(ceil(($rise + $run) / ($clock_trunk_distance * $dbu))) - 1}]
set previous $root
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {($rise + $run) * $index / ($repeaters + 1.0)}]
  if {$along <= $rise} {
    set x $root_x
    set y [expr {$root_y + ($band_y > $root_y ? $along : -$along)}]
  } else {
    set x [expr {$root_x + $along - $rise}]
    set y $band_y
  }
  set inst [place_buffer clk_trunk_$index $clock_trunk_buffer $x $y]
  [$inst findITerm A] connect [drive $previous]
  set previous $inst
}
[$centre findITerm A] connect [drive $previous]
puts "clock trunk: root at the pin, $repeaters repeaters, [llength $spine_insts] spines, [llength $branches] branches"

# APB CLOCK
# The tree builder buffers the APB clock, given its nets, since it is small and lies in one region.
set tree_nets [list [[$block findNet $apb_clock_port] getName]]
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [clock_port [$inst findITerm CLK]] eq $apb_clock_port} {
    lappend tree_nets [[$output getNet] getName]
  }
}

# BALANCE
# Regions near the pin reach their registers sooner over the trunk. The target is the mean register
# arrival of the grown tree, a little raised. A region whose mean is early gets delay buffers in
# front of its branch, and then each gate and register group below a branch is brought to the
# target: an early one gets delay buffers in front, and a late one loses its last delay buffer or,
# without one, is fed from the branch net, one level up. Delay buffers are counted down.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL"} {
      set output [[$iterm getInst] findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrivals {iterms} {
  set values {}
  foreach iterm $iterms {
    set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The delay buffers go in front of the input pin, beside its cell.
proc pad {input count name} {
  lassign [[$input getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set source [$input getNet]
    set buffer [place_buffer ${name}_$index $::clock_pad_buffer $x $y]
    [$buffer findITerm A] connect $source
    $input disconnect
    $input connect [drive $buffer]
  }
}

set_propagated_clock [all_clocks]
set groups {}
foreach branch $branches {
  foreach iterm [[[[lindex $branch 1] findITerm X] getNet] getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && $output ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend groups [list $load [lindex $branch 1]]
        }
      }
    }
  }
}
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set all {}
  foreach branch $branches {
    set inst [lindex $branch 1]
    set values [arrivals [tree_sinks [[$inst findITerm X] getNet]]]
    set region_mean([$inst getName]) [mean $values]
    lappend all {*}$values
  }
  if {$round == 0} {
    set target [expr {[mean $all] + $clock_balance_lift}]
  }
  set changes 0
  foreach branch $branches {
    set inst [lindex $branch 1]
    set pads [expr {max(0, int(($target - $region_mean([$inst getName])) / $clock_pad_step))}]
    set shift([$inst getName]) [expr {$pads * $clock_pad_step}]
    puts [format "clock balance: round %d %-30s mean %.3f ns, %d delay buffers" $round [$inst getName] \
      $region_mean([$inst getName]) $pads]
    pad [$inst findITerm A] $pads clk_pad_${round}_[$inst getName]
    incr changes $pads
  }
  set early 0
  set late 0
  foreach group $groups {
    lassign $group input branch
    set output [[$input getInst] findITerm GCLK]
    if {$output eq "NULL"} {
      set output [[$input getInst] findITerm X]
    }
    set offset [expr {[mean [arrivals [tree_sinks [$output getNet]]]] + $shift([$branch getName]) - $target}]
    set driver [[lindex [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    if {$offset > $clock_group_tolerance && [string match clk_pad_* [$driver getName]]} {
      set padded [$input getNet]
      $input disconnect
      $input connect [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $padded
      incr late
    } elseif {$offset > $clock_group_tolerance && [$input getNet] ne [[$branch findITerm X] getNet]} {
      $input disconnect
      $input connect [[$branch findITerm X] getNet]
      incr late
    } elseif {$offset < -$clock_pad_step} {
      set pads [expr {int(-$offset / $clock_pad_step)}]
      pad $input $pads clk_pad_${round}_[incr early]
    }
  }
  puts [format "clock balance: round %d register mean %.3f ns against %.3f ns, %d groups early, %d late" \
    $round [mean $all] $target $early $late]
  if {$changes + $early + $late == 0} {
    break
  }
}
