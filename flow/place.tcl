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

# A revision tie that drives no load starts on its partner, so that detailed placement puts the two
# side by side. Global placement leaves the unloaded one wherever its spreading ends.
set pairs 0
foreach low [$block getInsts] {
  set name [$low getName]
  if {![string match {u_csr.g_metal*.u_tie.u_low} $name]} {
    continue
  }
  set high [$block findInst [regsub {\.u_low$} $name .u_high]]
  if {$high eq "NULL"} {
    error "$name has no TIEHIx1 beside it"
  }
  set loads [dict create]
  foreach {tie pin} [list $low L $high H] {
    set net [[$tie findITerm $pin] getNet]
    dict set loads $tie [expr {$net eq "NULL" ? 0 : [$net getITermCount] + [$net getBTermCount] - 1}]
  }
  if {[dict get $loads $low] == 0 && [dict get $loads $high] > 0} {
    $low setLocation {*}[$high getLocation]
  } else {
    $high setLocation {*}[$low getLocation]
  }
  incr pairs
}
if {$pairs != 4} {
  error "found $pairs revision tie pairs, expected 4"
}

connect_supplies

# the next drive strength of a cell's own function and flavour, or nothing at the largest
proc next_drive {master} {
  set pattern {^([A-Za-z0-9]+?)x(\d+)(p\d+)?f?_(ASAP7_75t_\w+)$}
  if {![regexp $pattern [$master getName] -> base drive fraction flavour]} {
    return ""
  }
  set current [expr {$drive + ($fraction ne "" ? 0.5 : 0)}]
  set best ""
  foreach cell [get_lib_cells */${base}x*_$flavour] {
    if {[get_property $cell dont_use] || ![regexp $pattern [get_name $cell] -> other size other_fraction]} {
      continue
    }
    set strength [expr {$size + ($other_fraction ne "" ? 0.5 : 0)}]
    if {$other eq $base && $strength > $current && ($best eq "" || $strength < $best_strength)} {
      set best [get_name $cell]
      set best_strength $strength
    }
  }
  return $best
}

# gates that drive a signal net over the slew limit, once for each net
proc slew_drivers {} {
  set block [ord::get_db_block]
  tee -quiet -variable text {report_check_types -max_slew -violators -digits 1}
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}

# Nets that span 60 um or more are kept on M4 to M7, whose wires have a quarter to a half of the
# resistance of M2 and M3, so the repair below buffers them as they will be routed. In run 13 such
# nets took 2,530 of the 4,904 repair buffers. The router's own command for this comes with the tools.
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set box [$net getTermBBox]
  if {[microns [expr {[$box dx] + [$box dy]}]] >= 60} {
    lappend long_nets [$net getName]
  }
}
if {$::env(NET_LAYERS_SCRIPT) ne ""} {
  source $::env(NET_LAYERS_SCRIPT)
  keep_nets_on_layers $long_nets M4 $::env(MAX_ROUTING_LAYER)
  puts "place: [llength $long_nets] nets of 60 um or more kept on M4 to $::env(MAX_ROUTING_LAYER)"
}

# scan_en reaches every scan flop. The repair built its tree from small groups (935 buffers in
# run 13), so a tree by place goes in first: BUFx16f leaves of up to 68 SE pins and BUFx24 branches
# of up to 16 leaves, which the repair below mends where a group still breaks the slew limit.
regexp {(_ASAP7_75t_\w+)$} $::env(TAP_CELL) -> flavour
lassign [enable_tree scan_en [[ord::get_db] findMaster BUFx16f$flavour] 68 [[ord::get_db] findMaster BUFx24$flavour] 16] \
  leaves branches
puts "place: scan_en tree of $leaves leaves and $branches branches"

# Weak gates drive most nets over the 160 ps limit at SS (run 13: 1,439 of the 1,541 short nets
# that got a repair buffer had an x1 or x2 driver), so each such driver first takes the next drive
# strength, a few rounds over. Registers keep their size: sizing them too ended with 630 more placed
# cells once the tree and hold repair were in (run 14).
set resized 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach name [slew_drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set larger [next_drive [$inst getMaster]]
    if {$larger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr changed
    }
  }
  incr resized $changed
  if {$changed == 0} {
    break
  }
}
puts "place: $resized drivers of nets over the slew limit took a larger drive"

# Repair at the slow corner, then legal places. Ports get no buffer of their own here: the constraints
# give each input's driver and each output's load, the repairs buffer the port nets that need it, and
# global routing buffers a port that still meets logic. Run 13 had 939 port buffers, one on every port.
estimate_parasitics -placement

# The smallest buffers cover little of a net under the slew limit at SS, so the repair chained them:
# run 13 placed 4,815 repair buffers, 1,514 of them BUFx3 and 698 BUFx2, and 935 on scan_en alone.
# With BUFx5 and below barred for this one step, the same placement took a quarter fewer (run 14).
set small_buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_*}]
set_dont_use $small_buffers
repair_design
unset_dont_use $small_buffers
setup_census $reports/${stage}_setup_census_before_repair.tsv 50
repair_timing -setup
setup_census $reports/${stage}_setup_census.tsv 50

# The spares join after the repairs, which have no work on them, and before the cells take legal
# places. Ahead of the repairs they changed the repairs' choices, though no timed path reaches them.
source flow/spares.tcl
puts "place: [llength $spare_cells] spare cells in [llength $spare_clusters] clusters"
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
