source flow/settings.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP LATTICE
# The VDD straps follow the lattice that the floorplan gave the tap memories, with one strap
# inside each memory's array supply. A memory off that lattice would lose its array supply.
set pitch [expr {round($strap_pitch * $dbu)}]
set half_width [expr {round($strap_width * $dbu / 2)}]
set tap_memories {}
set bin_memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $tap_master { lappend tap_memories $inst } \
    $bin_master { lappend bin_memories $inst }
}
set tap_memories [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tap_memories]
set lattice {}
foreach inst $tap_memories {
  set box [[$inst findITerm VDDARRAY!] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$lattice eq ""} {
    set lattice $centre
  }
  set strap [expr {$lattice + round(($centre - $lattice) / double($pitch)) * $pitch}]
  if {$strap - $half_width < [$box xMin] + $dbu || $strap + $half_width > [$box xMax] - $dbu} {
    error "[$inst getName] array supply is off the strap lattice"
  }
}
set core [$block getCoreArea]
set phase [expr {((($lattice - [$core xMin]) % $pitch) + $pitch) % $pitch}]
set phase [expr {round($phase / 5.0) * 5}]
set first(VDD) [expr {[$core xMin] + $phase - $half_width}]
set first(VSS) [expr {$first(VDD) + $pitch / 2}]
set starts_with POWER
set offset [expr {$phase / double($dbu)}]
if {$phase - $pitch / 2 - $half_width >= 0} {
  set first(VSS) [expr {$first(VDD) - $pitch / 2}]
  set starts_with GROUND
  set offset [expr {($phase - $pitch / 2) / double($dbu)}]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $offset -starts_with $starts_with -extend_to_boundary

# EAST EDGE
# The floorplan puts a strap pair just inside the west edge, but the east edge falls anywhere in
# the lattice. Most of a pitch of rail to the last strap of one net showed as the worst drop, so
# that net gets one more strap just inside the east edge.
set width [expr {2 * $half_width}]
foreach net {VDD VSS} {
  set last($net) [expr {$first($net) + (([$core xMax] - $width - $first($net)) / $pitch) * $pitch}]
}
set east [expr {[$core xMax] - 2 * $dbu - $width}]
foreach {net other} {VDD VSS VSS VDD} {
  if {[$core xMax] - $last($net) - $width > $pitch / 2 && $east - $last($other) - $width >= 2 * $dbu} {
    add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -nets $net -number_of_straps 1 \
      -pitch $strap_pitch -offset [expr {($east + $half_width - [$core xMin]) / double($dbu)}] -extend_to_boundary
  }
}
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# TAP MEMORIES
# Turned by 90 degrees, their Metal4 supply bars run east and west under the TopMetal1 straps.
define_pdn_grid -macro -name tap_memories -cells $tap_master -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid tap_memories -layers [list Metal4 $supply_layer]

# BIN MEMORIES
# Their Metal4 bars run north and south like the straps, so Metal5 stripes cross both.
define_pdn_grid -macro -name bin_memories -cells $bin_master -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid bin_memories -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch \
  -spacing [expr {$memory_strap_pitch / 2 - $memory_strap_width}] -offset 2 -starts_with POWER
add_pdn_connect -grid bin_memories -layers {Metal4 Metal5}
add_pdn_connect -grid bin_memories -layers [list Metal5 $supply_layer]

pdngen

# CROSSING CHANNELS
# Horizontal Metal5 is the only layer that crosses a tap memory column, and the via stacks from
# the memory's supply bars up to the TopMetal1 straps leave almost no track free over it, so the
# lane strips could only reach each other round the foot of the columns. The stacks are left out
# in narrow bands along each column, which keeps most bars of every supply pin connected.
set channel_pitch [expr {round($memory_channel_pitch * $dbu)}]
set channel_height [expr {round($memory_channel_height * $dbu)}]
set removed 0
foreach inst $tap_memories {
  set box [$inst getBBox]
  set channels {}
  for {set centre [expr {[$box yMin] + $channel_pitch}]} {$centre < [$box yMax] - $channel_pitch / 2} {incr centre $channel_pitch} {
    lappend channels [expr {$centre - $channel_height / 2}] [expr {$centre + $channel_height / 2}]
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax]} {
          continue
        }
        foreach {bottom top} $channels {
          if {[$sbox yMin] < $top && [$sbox yMax] > $bottom} {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }
  }
}
puts "PDN crossing channels: $removed vias removed over [llength $tap_memories] tap memories"

# CHECKS
set failures {}
foreach inst [concat $tap_memories $bin_memories] {
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "[$inst getName]/$pin has no net"
      continue
    }
    set box [$iterm getBBox]
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] &&
            [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "Metal4"} {
            incr vias
          }
        }
      }
    }
    puts "PDN [$inst getName]/$pin [$net getName] $vias vias onto Metal4"
    if {$vias == 0} {
      lappend failures "[$inst getName]/$pin reaches no strap"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend failures "$net shape on TopMetal2"
        break
      }
    }
  }
}

if {[llength $failures] > 0} {
  error "power grid: [join $failures {; }]"
}

write_stage 3_pdn
