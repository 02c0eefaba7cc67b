source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners

set block [ord::get_db_block]
set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)
set hold_margin 5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set delay_cells [get_lib_cells */HB*xp67_ASAP7*]

# every cell of the patched layout keeps its size and place: repair may only add buffers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  $inst setDoNotTouch 1
}

proc read_signoff_parasitics {} {
  foreach corner {SS FF} {
    set spef $::env(ECO_PARASITICS)/$corner.spef
    if {![file readable $spef]} {
      error "no sign-off parasitics $spef for the timing ECO"
    }
    read_spef -corner $corner $spef
  }
}

proc place_and_route {label} {
  global block start_cells reports stage
  dict for {name status} $start_cells {
    if {$status eq "PLACED"} {
      [$block findInst $name] setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $start_cells {
    if {$status eq "PLACED"} {
      [$block findInst $name] setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  connect_supplies
  global_route -end_incremental
  tee -variable route_messages [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/${stage}_${label}_drc.rpt -verbose 1]
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_messages] end]
  if {$violations eq ""} {
    error "the router reported no count of violations"
  }
  puts "eco: $violations violations left after the $label round"
}

# functional mode: slew and load on the new nets, setup, then hold on the sign-off extraction
global_route -start_incremental
read_signoff_parasitics
slack_summary eco_timing_before
hold_census $reports/${stage}_func_hold_census.tsv $hold_margin
set before [cell_names]
repair_held_nets {scan_en scan_mode}
repair_design
if {[worst_slack -max -corner SS] < 0} {
  repair_timing -setup
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $delay_cells
set added [added_cells $reports/${stage}_func_added.txt $before]
puts [format "eco: func setup WNS %.1f ps at SS, hold WNS %.1f ps at FF and %.1f ps at SS after %d cells" \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF] [worst_slack -min -corner SS] $added]
place_and_route func

# shift mode: hold only
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
global_route -start_incremental
read_signoff_parasitics
hold_census $reports/${stage}_shift_hold_census.tsv $hold_margin
set before [cell_names]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $delay_cells
set added [added_cells $reports/${stage}_shift_added.txt $before]
puts [format "eco: shift hold WNS %.1f ps at FF and %.1f ps at SS after %d cells" \
  [worst_slack -min -corner FF] [worst_slack -min -corner SS] $added]
place_and_route shift

# dont_touch stays only on the kept ties and the spares
foreach inst [$block getInsts] {
  if {![regexp {^spare_} [$inst getName]] && ![regexp {\.u_tie\.u_(high|low)$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
cell_breakdown eco_timing
connect_supplies
save_design
