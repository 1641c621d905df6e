source flow/settings.tcl

set odb_file [from_env FLOORPLAN_ODB $build_dir/4_place.odb]
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
}

proc um {dbu} {
  return [expr {$dbu / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc pin_side {inst} {
  set pin [[$inst findITerm A_CLK] getBBox]
  set box [$inst getBBox]
  if {[$pin xMax] == [$box xMax]} { return east }
  if {[$pin xMin] == [$box xMin]} { return west }
  if {[$pin yMax] == [$box yMax]} { return north }
  return south
}

proc scan_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*} [plain [$bterm getName]]]} {
        lappend ports [plain [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend loads $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $ports]
}

# DESIGN
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

set tap_memories {}
set bin_memories {}
set cells {}
set diodes {}
set spacers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {$master eq $tap_master} {
    lappend tap_memories $inst
  } elseif {$master eq $bin_master} {
    lappend bin_memories $inst
  } elseif {$type eq "CORE_ANTENNACELL"} {
    lappend diodes $inst
  } elseif {$type eq "CORE_SPACER"} {
    incr spacers
  } else {
    lappend cells $inst
  }
}
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
set tap_expected [expr {2 * (($lanes + 1) / 2)}]
if {[llength $tap_memories] != $tap_expected || [llength $bin_memories] != 2} {
  fail "expected $tap_expected tap and 2 bin memories, found [llength $tap_memories] and [llength $bin_memories]"
}

# UTILIZATION
if {[catch {set start [[odb::dbDoubleProperty_find $block start_utilization] getValue]}]} {
  fail "no starting utilization recorded by the floorplan"
} else {
  lappend notes [format "starting utilization %.1f%%" [expr {100 * $start}]]
  if {$start > $target_utilization + 0.01} {
    fail [format "starting utilization %.1f%% above %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
  }
}
set used 0.0
foreach inst [concat $cells $tap_memories $bin_memories] {
  set used [expr {$used + [area [corners [$inst getBBox]]]}]
}
lappend notes [format "utilization now %.1f%%" [expr {100 * $used / [area [corners $core]]}]]
if {$spacers > 0 || [llength $diodes] > 0} {
  lappend notes "$spacers fill and decap cells and [llength $diodes] antenna diodes left out of utilization"
}
set ratio [expr {double([$die dx]) / [$die dy]}]
lappend notes [format "die %.2f x %.2f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - $aspect_ratio) > 0.1 * $aspect_ratio} {
  fail [format "die aspect %.2f:1, not about %.1f:1" $ratio $aspect_ratio]
}

# MACROS
set tap_memories [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tap_memories]
set expected {}
for {set column 0} {$column < [llength $tap_memories] / 2} {incr column} {
  lappend expected "g_tap_ram\\\[$column\\\]\\.u_tap_ram_b" "g_tap_ram\\\[$column\\\]\\.u_tap_ram_a"
}
if {[llength $tap_memories] % 2 != 0} {
  fail "odd number of tap memories: [llength $tap_memories]"
}
foreach inst $tap_memories bank $expected {
  if {![regexp "$bank\\M" [string map {\\ {}} [$inst getName]]]} {
    fail "ladder position of $bank holds [$inst getName]"
  }
  set side [pin_side $inst]
  set wanted [expr {[string match *tap_ram_b $bank] ? "east" : "west"}]
  if {$side ne $wanted} {
    fail "[$inst getName] pins face $side, not $wanted"
  }
  if {abs([[$inst getBBox] yMax] - [$core yMax]) > $dbu} {
    fail "[$inst getName] is not against the north edge"
  }
}
if {[llength $tap_memories] >= 2} {
  set ladder_west [[[lindex $tap_memories 0] getBBox] xMin]
  set ladder_east [[[lindex $tap_memories end] getBBox] xMax]
  if {($ladder_west + $ladder_east) / 2 >= ([$die xMin] + [$die xMax]) / 2} {
    fail "tap ladder is not west of centre"
  }
}
foreach inst $bin_memories {
  set side [pin_side $inst]
  if {[regexp {bin_ram0\M} [$inst getName]]} {
    set wanted south
    set upper $inst
  } else {
    set wanted north
    set lower $inst
  }
  if {$side ne $wanted} {
    fail "[$inst getName] pins face $side, not $wanted"
  }
  if {[info exists ladder_east] && [[$inst getBBox] xMin] <= $ladder_east} {
    fail "[$inst getName] is not in the east region"
  }
}
if {[info exists upper] && [info exists lower] && [[$lower getBBox] yMax] >= [[$upper getBBox] yMin]} {
  fail "bin_ram1 is not below bin_ram0"
}
foreach inst [concat $tap_memories $bin_memories] {
  lassign [$inst getLocation] x y
  if {$x % 5 != 0 || $y % 5 != 0} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
}

# KEEP-OUTS
set keep_outs {}
foreach inst [concat $tap_memories $bin_memories] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set reach [expr {round($macro_halo * $dbu)}]
  lappend keep_outs [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]] [$inst getName]
}
set intruders 0
foreach inst [concat $cells $diodes] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach {keep_out owner} $keep_outs {
    if {[overlap $box $keep_out]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] inside the keep-out of $owner"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside memory keep-outs"
}
for {set i 1} {$i < [llength $tap_memories] - 1} {incr i 2} {
  set west [[lindex $tap_memories $i] getBBox]
  set east [[lindex $tap_memories [expr {$i + 1}]] getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage between [[lindex $tap_memories $i] getName] and its neighbour"
  }
}

# PINS
set pin_file [open $pin_order_file]
set order {}
foreach line [split [read $pin_file] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend order [lindex $line 0] [lindex $line 1]
  }
}
close $pin_file
set ports [dict create]
set supply_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    incr supply_pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  dict set ports [plain [$bterm getName]] $bterm
}
if {$supply_pins < 2} {
  fail "supply pins missing"
}
set previous(south) -1
set previous(west) -1
set seen {}
foreach {edge name} $order {
  if {$name in $seen} {
    fail "$name listed twice in $pin_order_file"
  }
  lappend seen $name
  if {![dict exists $ports $name]} {
    fail "$name in $pin_order_file is no port"
    continue
  }
  set bterm [dict get $ports $name]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name is not placed"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$edge eq "south"} {
    set on_edge [expr {[$box yMin] == [$die yMin]}]
    set position [$box xMin]
    set wanted_layer $south_pin_layer
    if {[info exists ladder_east] && [regexp {^(rx|tx|tap)_} $name] && [$box xMax] > $ladder_east} {
      fail "$name is east of the tap ladder"
    }
    if {[info exists lower] && [info exists ladder_east] && [regexp {^(car|bin)_} $name] &&
        ([$box xMin] < $ladder_east || [$box xMax] > [[$lower getBBox] xMin])} {
      fail "$name is not between the tap ladder and the lower bin memory"
    }
  } else {
    set on_edge [expr {[$box xMin] == [$die xMin]}]
    set position [$box yMin]
    set wanted_layer $west_pin_layer
  }
  if {!$on_edge} {
    fail "$name is not on the $edge edge"
  }
  if {$layer ne $wanted_layer} {
    fail "$name on $layer, not $wanted_layer"
  }
  if {$position <= $previous($edge)} {
    fail "$name is out of order on the $edge edge"
  }
  set previous($edge) $position
}
foreach name [dict keys $ports] {
  if {$name ni $seen} {
    fail "port $name is not in $pin_order_file"
  }
}

# ROUTING LAYERS
set top_index [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
if {$top_signal_layer ne "Metal5" || ![regexp {^Metal[1-5]-Metal[1-5]$} $signal_layers]} {
  fail "signal layers $signal_layers up to $top_signal_layer, not within Metal1 to Metal5"
}
foreach bterm [dict values $ports] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_index} {
        fail "signal pin [$bterm getName] above $top_signal_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has shapes on TopMetal2"
        break
      }
    }
  }
}

# LANE STRIPS
if {[llength $tap_memories] >= 2} {
  for {set column 0} {$column < [llength $tap_memories] / 2} {incr column} {
    set west [[lindex $tap_memories [expr {2 * $column}]] getBBox]
    set east [[lindex $tap_memories [expr {2 * $column + 1}]] getBBox]
    set strip [list [$west xMax] [$west yMin] [$east xMin] [$core yMax]]
    lassign $strip sx1 sy1 sx2 sy2
    set filled 0.0
    foreach inst $cells {
      set box [corners [$inst getBBox]]
      lassign $box x1 y1 x2 y2
      set cx [expr {($x1 + $x2) / 2}]
      set cy [expr {($y1 + $y2) / 2}]
      if {$cx >= $sx1 && $cx < $sx2 && $cy >= $sy1 && $cy < $sy2} {
        set filled [expr {$filled + [area $box]}]
      }
    }
    set utilization [expr {$filled / [area $strip]}]
    lappend notes [format "lane strip %d utilization %.1f%%" $column [expr {100 * $utilization}]]
    if {$utilization > $strip_utilization_limit} {
      fail [format "lane strip %d at %.1f%%, above %.0f%%" $column [expr {100 * $utilization}] \
        [expr {100 * $strip_utilization_limit}]]
    }
  }
}

# SCAN CHAINS
set scan_masters [dict values $scan_flop_map]
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $ports "scan_in\[$chain\]"]} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [[dict get $ports "scan_in\[$chain\]"] getNet]
  set length 0
  set wanted_clock [expr {$chain < $core_scan_chains ? $core_clock_port : $apb_clock_port}]
  set last ""
  while {$net ne "NULL"} {
    lassign [scan_loads $net] loads outputs
    if {[llength $loads] + [llength $outputs] != 1} {
      set found [lmap inst $loads {$inst getName}]
      fail "scan chain $chain branches or breaks after $length flops at [$net getName] ($found $outputs)"
      break
    }
    if {[llength $outputs] == 1} {
      if {[lindex $outputs 0] ne "scan_out\[$chain\]"} {
        fail "scan chain $chain ends at [lindex $outputs 0]"
      }
      break
    }
    set last [lindex $loads 0]
    incr length
    set clock [clock_port [$last findITerm CLK]]
    if {$clock ne $wanted_clock} {
      fail "scan chain $chain holds [$last getName] on clock $clock"
    }
    set net [[$last findITerm Q] getNet]
    if {$length > 100000} {
      fail "scan chain $chain loops"
      break
    }
  }
  if {$last ne "" && ([string match $synchronizer_first_stage [$last getName]] ||
      [string match $synchronizer_first_stage [[[$last findITerm Q] getNet] getName]])} {
    fail "scan chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
lappend notes "scan chains $lengths"
set core_lengths [lrange $lengths 0 [expr {$core_scan_chains - 1}]]
if {[llength $core_lengths] > 0 &&
    [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "chains 0 to [expr {$core_scan_chains - 1}] are not balanced: $core_lengths"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# RESULT
foreach note $notes {
  puts "NOTE $note"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failures on $odb_file"
  exit 1
}
puts "floorplan check: passed on $odb_file"
exit 0
