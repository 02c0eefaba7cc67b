source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners

set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)
# the worst drop of hold slack from this estimate to the extracted sign-off figure was 4.3 ps
# among endpoints repaired near the margin (run 05)
set hold_margin 5

# signals and clocks on M2 to M7; M1 carries only pins and followpins
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The overflow of a flat 0.25 sat on horizontal edges in the logic under the flag macros, and M4
# carried the most wire, so the horizontal M4 and M6 keep more of their tracks. M2 keeps a quarter
# back for pin access beside its followpins, M3 for the vias down to it.
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.10 M5 0.15 M6 0.10 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# routes for the estimates of the repair
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
timing_reports $reports/${stage}_timing_before_repair.rpt
slack_summary route_global
setup_census $reports/${stage}_setup_census_before_repair.tsv 50

# Nets repaired to the 160 ps limit on these wires ended up to 161 ps on the extracted layout
# (release 1.3 trial), and 37 pins of release 1.2.1 lay between 150 and 160 ps, so the repair keeps
# a tenth of the limit in hand.
repair_design -slew_margin 10
repair_held_nets {scan_en scan_mode}
repair_timing -setup

# Hold is repaired once, here. The delay cells, barred elsewhere with the other small cells, add their
# delay in one stage where buffer chains took three to five BUFx2 on each port input (run 13). The
# repair's own settings keep it to the ends under the margin, since by default it also pads ends that
# already meet it, which took 1,400 of the 1,700 ends that it buffered in run 13.
set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
unset_dont_use $delay_cells
hold_census $reports/${stage}_hold_census.tsv $hold_margin
set before [cell_names]
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
added_cells $reports/${stage}_hold_func.txt $before
timing_reports $reports/${stage}_timing.rpt
slack_summary route_global
setup_census $reports/${stage}_setup_census.tsv 50
cell_breakdown route_global " after the func repair"

# Hold in the shift mode too, where scan_in has the hold check that func leaves out. The mode
# replaces func in the session, so the func reports come first.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
hold_scan_mode
hold_census $reports/${stage}_shift_hold_census.tsv $hold_margin
set before [cell_names]
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
added_cells $reports/${stage}_hold_shift.txt $before
set_dont_use $delay_cells
timing_reports $reports/${stage}_shift_timing.rpt
puts [format "route_global: shift hold WNS %.1f ps at FF and %.1f ps at SS" \
  [worst_slack -min -corner FF] [worst_slack -min -corner SS]]
cell_breakdown route_global " after the shift repair"
regexp {(_ASAP7_75t_\w+)$} $::env(TAP_CELL) -> flavour
puts "route_global: [buffer_logic_ports BUFx2$flavour] ports that meet logic buffered"
detailed_placement
check_placement -verbose
connect_supplies

# Routed afresh after the repair, which takes a few seconds. The route counts as overflowing where
# an edge needs more than its adjusted tracks, and detailed routing starts only without that.
proc route_overflow {report args} {
  global usage
  tee -variable messages [list global_route -congestion_iterations 100 -verbose -congestion_report_file $report {*}$args]
  if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $messages \
      -> capacity demand usage horizontal vertical overflow]} {
    error "global routing printed no congestion table"
  }
  return $overflow
}

# Weighting nets by slack left one track of overflow in the densest logic, where routing them alike
# cleared it, so that route is the fallback while setup keeps its margin.
set report $reports/${stage}_congestion.rpt
set overflow [route_overflow $report]
puts "route_global: overflow $overflow, usage $usage% of the adjusted tracks"
if {$overflow} {
  set overflow [route_overflow $report -critical_nets_percentage 0]
  puts "route_global: overflow $overflow, usage $usage% of the adjusted tracks, without slack weights"
}
if {$overflow} {
  error "global routing leaves $overflow tracks of overflow, listed in $report"
}

# the kit has neither antenna rules nor a diode cell, so any violation stops the flow here
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]
puts "route_global: $antennas antenna violations"
if {$antennas} {
  error "$antennas antenna violations on the global routes, and the kit has no diode to repair them"
}

estimate_parasitics -global_routing
clock_reports $reports/${stage}_clock.rpt
write_guides $::env(STAGE_OUTPUT).guide
save_design
