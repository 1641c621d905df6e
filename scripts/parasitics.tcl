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
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_spef $spef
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
