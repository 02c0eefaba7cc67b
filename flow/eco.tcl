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

# One round in the mode that the session holds: hold on the extracted wires, repaired with the margin
# of the repair at global routing, then the new cells placed and only the nets they touch routed again.
proc hold_round {mode} {
  global block stage reports hold_margin delay_cells
  global_route -start_incremental
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_OUTPUT)_$mode.spef
  read_spef $::env(STAGE_OUTPUT)_$mode.spef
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
# them below it, in both modes.
hold_round func
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
hold_round shift
cell_breakdown eco
connect_supplies
save_design
