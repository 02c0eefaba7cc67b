source flow/setup.tcl
source flow/scan.tcl
load_design

set block [ord::get_db_block]
set core [$block getCoreArea]
set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)

# density target a little over what the cells fill of the room beside the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set room [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set density [expr {min(0.75, max(0.5, $cell_area / $room + 0.15))}]
puts [format "place: cells %.1f um2 in %.1f um2 beside the macros, density target %.2f" \
  $cell_area $room $density]

# signals and clocks stay on M7 and below, with a quarter of each layer kept for the router
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25

# The placer's own repair passes, at overflows of 0.3 and 0.18, buffer for slew against the wires of a
# half-spread placement: under the data slew limit they kept 6,900 cells (8% of the area) in run 05.
# Nets are still weighted by slack, and the repair after placement works on the final wires.
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0
write_def $::env(STAGE_OUTPUT)_global.def

foreach tie {TIELOx1/L TIEHIx1/H} {
  lassign [split $tie /] cell pin
  set cell [[same_vt $cell $::env(TAP_CELL)] getName]
  repair_tie_fanout -separation 2 [get_lib_pins */$cell/$pin]
}

set units [scan_units $::env(SYNTH_NETLIST) $top]

set chains [chain_order $units 0]
dict for {chain flops} $chains {
  stitch_chain $chain $flops
}
chain_listing $reports/${stage}_scan_chains.txt $chains
connect_supplies

# repair at the slow corner, then legal places
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# macros fixed, on the site and manufacturing grids, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend macro_faults [format "%s at (%.3f, %.3f) um is off the site or manufacturing grid" \
      $name [microns [$box xMin]] [microns [$box yMin]]]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name reaches outside the core"
  }
  foreach entry $macro_boxes {
    lassign $entry other other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend macro_boxes [list $name $box]
}
if {[llength $macro_faults]} {
  error "illegal macros:\n[join $macro_faults \n]"
}

# every supply pin on VDD or VSS, and both grids joined
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins are off VDD and VSS:\n[join [lrange $loose 0 19] \n]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing at the slow corner with the derates of the constraints
estimate_parasitics -placement
set timing $reports/${stage}_timing.rpt
file delete $timing
foreach command {
  {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 1}
  {report_tns -digits 1}
  {report_wns -digits 1}
  {report_worst_slack -max -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_design_area}
} {
  tee -quiet -append -file $timing $command
}
report_tns -digits 1
report_wns -digits 1
report_design_area

# an unconstrained endpoint, an unclocked register or a port without a delay stops the flow
if {![tee -append -file $timing {check_setup -verbose}]} {
  error "the constraints leave paths untimed, as listed above"
}

save_design
write_verilog $::env(STAGE_OUTPUT).v
