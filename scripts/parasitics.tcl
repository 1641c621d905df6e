# The stages keep the placement estimates' layer resistances in the database (2 ohm a via, 5 to 10 times
# the kit's sheet resistance), so the kit's own figures are put back before extraction and the
# placement stage's drop analysis, as sign-off takes them.
proc use_kit_resistance {} {
  set lef [open $::tech_lef]
  set layer ""
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+(RPERSQ\s+)?([0-9.]+)\s*;} $line -> sheet ohms]} {
      set resistance($layer) $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $lef
  foreach {layer ohms} [array get resistance] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL"} {
      $tech_layer setResistance $ohms
    }
  }
}

# PARASITICS BY WHAT THE DATABASE HOLDS
# Detailed routes are extracted with the kit flow's rules, which give one model, so both corners
# take the nominal figures. Without them the global routes are used, and without those the
# placement. The source is returned as text, and any failure raises an error.
proc load_parasitics {spef} {
  set wired 0
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  if {$wired > 0} {
    if {![file exists $::rcx_rules]} {
      error "rules file $::rcx_rules not found"
    }
    use_kit_resistance
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_spef_checked $spef
    file delete $spef
    return "extracted from the detailed routes ($wired nets)"
  }
  if {$guided > 0} {
    estimate_parasitics -global_routing
    return "estimated from the global routes ($guided nets)"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

# EXTRACTION OF A SAVED STAGE
# Extraction leaves wires that the detailed router rejects (DRT-1010, non-orthogonal wire), so it
# runs in a session of its own on the saved database, and its SPEF for each corner is read here. The estimator is
# then told that parasitics come from placement, so that a net which a repair adds or changes is
# estimated from placement while every other net keeps its extracted figures. With the SPEF alone
# such nets had no parasitics at all (EST-0027, wire load models, in the ECO of runs r23 and r24),
# and the ECO judged its own buffers on bare pins: behind a hold buffer that it put at the
# bin_tready port, a path that its setup repair had passed was 0.08 ns short once routed and
# extracted (trial r23b). Estimating first and reading the SPEF after stops the next repair with
# EST-0104 once the database has been edited.
# A round that only resizes cells keeps every net's extracted figures instead (estimate 0): a net
# whose driver is resized then keeps the SPEF of its route, where an estimate from placement leaves
# out the route's detours.
proc extract_stage {stage {estimate 1}} {
  set ::env(STAGE) $stage
  set ::env(BUILD_DIR) $::build_dir
  exec openroad -exit -no_init -threads $::threads -log $::report_dir/${stage}_extract.log flow/extract.tcl 2>@1
  foreach corner $::corners {
    read_spef_checked -corner $corner $::build_dir/${stage}_$corner.spef
  }
  if {$estimate} {
    est::set_parasitics_src placement
  }
}

# A ROUTED STAGE WITH ITS EXTRACTED PARASITICS
# The port budgets count from the register nearest the mean clock arrival at every corner, and
# that register is chosen when the SDC is read. Read before any parasitics, as the ECO once did, it
# was chosen on bare pins: the ECO then timed the input ports from u_slicer.level_i_q[1] (3.33 ns at
# the slow corner) and sign-off from a lane register at 3.48 ns, so that a tx_tready path that the
# ECO passed at +0.10 ns missed by 0.025 ns at sign-off (trial r24c). The SDC is therefore read only
# after the extracted parasitics of both corners.
proc open_extracted_stage {odb stage {estimate 1}} {
  set ::clock_tree_built 1
  read_corner_libraries
  read_db $odb
  set_rc_estimates
  extract_stage $stage $estimate
  read_constraints
  set_propagated_clock [all_clocks]
}
