source flow/setup.tcl
source flow/corners.tcl
source flow/scan.tcl
load_corners

set block [ord::get_db_block]
set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)
regexp {(_ASAP7_75t_\w+)$} $::env(TAP_CELL) -> flavour
set root_buffer BUFx12$flavour
set tree_buffers [lmap cell {BUFx4 BUFx6f BUFx8 BUFx12} { string cat $cell $flavour }]
set max_skew 30

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro is clocked through its own gate. An ICGx1 gives about 380 ps of slew into a macro clock
# pin at SS, so the gate takes the x8 cell of its flavour and stands just outside the macro's pin
# edge, beside the clock pin. The gates' clock pins leave their nets, so that the tree builder puts no
# macro tree beside the register tree.
set macro_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set macro [$iterm getInst]
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver getIoType] eq "OUTPUT"} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq "" || ![regexp {^ICGx\d+_(ASAP7_75t_\w+)$} [[$gate getMaster] getName] -> gate_flavour]} {
    error "the clock pin of [$macro getName] is not driven by a clock gate"
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_$gate_flavour]

  set macro_box [$macro getBBox]
  lassign [box_center [$iterm getBBox]] x y
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set gate_x [expr {[$macro_box xMin] - [dbu $macro_halo_x] - [[$gate getMaster] getWidth]}]
  } else {
    set gate_x [expr {[$macro_box xMax] + [dbu $macro_halo_x]}]
  }
  $gate setLocation $gate_x [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED

  set gate_clock [$gate findITerm CLK]
  lappend macro_clocks [list $gate_clock [$gate_clock getNet] $iterm]
  $gate_clock disconnect
}
puts "cts: [llength $macro_clocks] macro clock gates sized up, placed at their macros and taken off their clock nets"
detailed_placement

# the tree builder's own rule is left off, and the trunk rule below is given once the macro feeds are in
estimate_parasitics -placement
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_skew $max_skew -apply_ndr none

# nets of a clock's own tree, reached from its net through tree buffers alone, so that no clock gate lies between
proc tree_nets {net buffers} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $buffers} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    lappend found [list $net $registers]
  }
  return $found
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
}

# rising-edge clock arrival at a pin at the slow corner, midway between early and late
proc clock_arrival {iterm} {
  tee -quiet -variable text [list report_arrival -scene SS -digits 3 [sta::db_to_sta_pin $iterm]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {($early + $late) / 2}]
}

proc clock_of_net {net} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      foreach bterm [$net getBTerms] {
        if {[get_full_name $source] eq [$bterm getName]} {
          return [get_name $clock]
        }
      }
    }
  }
  error "no clock starts at net [$net getName]"
}

# worst slew at SS over the loads of a clock net
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc distance {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# how near a net already comes, by its nearest pin
proc net_distance {place net} {
  set least ""
  foreach iterm [$net getITerms] {
    set away [distance $place [box_center [$iterm getBBox]]]
    if {$least eq "" || $away < $least} {
      set least $away
    }
  }
  return $least
}

# the constraints again, now with propagated clocks and port delays from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# A leaf wire that runs out to a macro clocks it up to 100 ps after the registers. Each macro's gate
# gets a leaf buffer of its own beside it instead, and that buffer is tried on each tree net that passes
# near and is early enough, and kept on the one that brings the macro clock pin, behind the gate, nearest
# the registers' mean arrival. A BUFx4 leaf gave 83 ps of slew into a macro clock pin at SS (run 04), so
# the macro leaves are BUFx8.
set macro_buffer [[ord::get_db] findMaster BUFx8$flavour]
# With the gates of release 1.3 the tree is about 100 ps deeper, and within 40 um of a gate no net
# led its macro by the leaf buffer's and the gate's delay: one macro stood 65 ps after the mean.
# Within 80 um every macro came within 8 ps of it.
set reach [dbu 80]
set feeds {}
set fed_nets {}
set count 0
foreach entry $macro_clocks {
  lassign $entry iterm net macro_pin
  set target [mean_clock_arrival [clock_of_net $net] SS]
  set place [box_center [$iterm getBBox]]

  set distances {}
  set nearest ""
  set closest ""
  foreach entry [tree_nets $net $tree_buffers] {
    lassign $entry candidate registers
    if {[$candidate getName] eq [$net getName]} {
      continue
    }
    set away [net_distance $place $candidate]
    lappend distances $candidate $away
    if {$closest eq "" || $away < $closest} {
      set closest $away
    }
    if {$registers && ($nearest eq "" || $away < $nearest_distance)} {
      set nearest $candidate
      set nearest_distance $away
    }
  }
  if {$nearest eq ""} {
    error "clock [$net getName] has no register leaf for [[$iterm getInst] getName]"
  }

  # beside the gate, away from the macro, first on the nearest register leaf
  set gate_box [[$iterm getInst] getBBox]
  set macro_box [[$macro_pin getInst] getBBox]
  lassign $place x y
  if {[$gate_box xMax] <= [$macro_box xMin]} {
    set buffer_x [expr {[$gate_box xMin] - [$macro_buffer getWidth]}]
  } else {
    set buffer_x [$gate_box xMax]
  }
  $iterm connect $nearest
  insert_buffer -buffer_cell [$macro_buffer getName] -load_pins [sta::db_to_sta_pin $iterm] \
    -location [list [microns $buffer_x] [microns $y]] -buffer_name macro_clock_$count -net_name macro_clock_$count
  incr count
  set input [[[clock_driver [$iterm getNet]] getInst] findITerm A]

  # a feed must lead the mean by about the buffer's and the gate's delay, and one far earlier only
  # slows the search
  set best ""
  foreach {candidate away} $distances {
    if {$away > $closest + $reach} {
      continue
    }
    set lead [expr {$target - [clock_arrival [clock_driver $candidate]]}]
    if {$lead < 40 || $lead > 250} {
      continue
    }
    $input disconnect
    $input connect $candidate
    estimate_parasitics -placement
    set miss [expr {abs([clock_arrival $macro_pin] - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $candidate
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    error "no tree net near [[$iterm getInst] getName] leads the registers' mean by a leaf buffer and a gate"
  }
  $input disconnect
  $input connect $best
  lappend feeds [list $macro_pin $target]
  lappend fed_nets $best
}

# A feed adds a leaf buffer and its wire to a tree net that was sized without them. In run 35 three
# feeds shared one leaf net with seven other loads, and its far loads reached 102 ps of slew at SS on
# these wires and 91 ps once routed, over the 80 ps clock-path limit. These wires read the slew of such
# a net about a tenth above the route, so a fed net whose loads pass 80 ps here takes the next larger
# tree buffer as its driver, until they meet that.
set feed_slew_limit 80
estimate_parasitics -placement
foreach net [lsort -unique $fed_nets] {
  set driver [[clock_driver $net] getInst]
  while {[set slew [net_load_slew $net]] > $feed_slew_limit} {
    set size [lsearch -exact $tree_buffers [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $tree_buffers] - 1} {
      error [format "clock net %s has %.1f ps of slew with its feeds and no larger driver than %s" \
        [$net getName] $slew [[$driver getMaster] getName]]
    }
    set larger [lindex $tree_buffers [expr {$size + 1}]]
    puts [format "cts: %s at %.1f ps of slew with its feeds, driver %s from %s to %s" [$net getName] $slew \
      [$driver getName] [[$driver getMaster] getName] $larger]
    $driver swapMaster [[ord::get_db] findMaster $larger]
    estimate_parasitics -placement
  }
}

foreach entry $feeds {
  lassign $entry iterm target
  puts [format "cts: %s clocked at %.1f ps at SS, the registers' mean is %.1f ps" [[$iterm getInst] getName] \
    [clock_arrival $iterm] $target]
}

# The chains again, now that the leaves are known. A link between flops on two leaf nets carries
# their skew into hold (up to 35 ps at FF against about 10 on one leaf), and such links took most
# of the hold buffers of run 04, so the flops of one leaf net stay neighbours in a chain.
lassign [leaf_crossings] crossings links
puts "cts: $crossings of $links scan links join flops on different clock nets, as stitched at placement"
set chains [chain_order [scan_units $::env(SYNTH_NETLIST) $top] 1]
set removed [restitch_chains $chains]
chain_listing $reports/${stage}_scan_chains.txt $chains
lassign [leaf_crossings] crossings links
puts "cts: $crossings of $links scan links join flops on different clock nets, stitched again by leaf; $removed buffers removed"

clock_reports $reports/${stage}_clock_before_repair.rpt

repair_held_nets {scan_en scan_mode}

# Setup is repaired here only where the tree broke it. On a tree that met, the repair still rebuffered
# 1,800 to 3,300 nets with pairs of inverters for 0.1 to 0.2% of area (run 14). Hold waits for global
# routing, whose clock estimate follows the routes: of the 1,248 hold buffers put in here in run 13,
# 1,140 sat on nets that global routing padded again.
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup {*}$::env(SETUP_REPAIR_OPTIONS)
}
detailed_placement
check_placement -verbose
connect_supplies

# Trunk nets get double spacing on the clock layers M4 to M7. Leaf nets keep the default rule, since
# on them the rule took tracks beside the registers and widened the skew at both corners.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ([$master isSequential] || [$master isBlock])} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

estimate_parasitics -placement
clock_reports $reports/${stage}_clock.rpt
timing_reports $reports/${stage}_timing.rpt
latency_summary cts
slack_summary cts
cell_breakdown cts
save_design
