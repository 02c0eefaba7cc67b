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

# The sign-off command's own extraction of the routed stage, one file for each corner. The flow's
# extraction clocked a buffer macro 11.7 ps earlier than sign-off's and its launching register 6.7 ps
# earlier, which left 6.5 ps of hold in the flow against 0.5 ps at sign-off (run 15).
proc read_signoff_parasitics {} {
  foreach corner {SS FF} {
    set spef $::env(ECO_PARASITICS)/$corner.spef
    if {![file readable $spef]} {
      error "no sign-off parasitics $spef for the hold ECO"
    }
    read_spef -corner $corner $spef
  }
}

# One round in the mode that the session holds: hold on the sign-off extraction, repaired with the
# margin of the repair at global routing, then the new cells placed and only the nets they touch
# routed again.
proc hold_round {mode} {
  global block stage reports hold_margin delay_cells
  global_route -start_incremental
  read_signoff_parasitics
  hold_census $reports/${stage}_${mode}_hold_census.tsv $hold_margin
  set before [cell_names]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
  set_dont_use $delay_cells
  set added [added_cells $reports/${stage}_${mode}_hold.txt $before]
  puts [format "eco: %s hold WNS %.1f ps at FF and %.1f ps at SS after %d hold cells" $mode \
    [worst_slack -min -corner FF] [worst_slack -min -corner SS] $added]

  detailed_placement
  check_placement -verbose
  connect_supplies
  global_route -end_incremental
  tee -variable route_messages [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/${stage}_${mode}_drc.rpt -verbose 1]
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_messages] end]
  if {$violations eq ""} {
    error "the router reported no count of violations"
  }
  puts "eco: $violations violations left after the $mode round"
}

# The repair at global routing leaves ends just at the margin, and the extraction takes a few of
# them below it, in both modes. The shift round reads the same files, in which the nets that the
# first round changed keep their estimate.
hold_round func
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
hold_scan_mode
hold_round shift
cell_breakdown eco
connect_supplies
save_design
