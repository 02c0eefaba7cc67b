# Spare cells for changes in the metal layers alone, in clusters: one row along the strip under the
# macro row, one cluster in each channel of the row and in the gap at its west end, and two rows
# over the area east of it.
set spare_mix {
  NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 AOI22x1 1 OAI22x1 1 AO22x1 2 XOR2x1 2
  INVx1 3 INVx4 1 BUFx2 2 BUFx6f 1 DFFHQNx1 2 TIEHIx1 1
}
set spare_pitch 36.0
set spare_channel_width 5.0
set spare_flavour _ASAP7_75t_$::env(PRIMARY_VT_TAG)

# the macro row, from the macros' boxes
set core [$block getCoreArea]
set row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_boxes [lsort -integer -index 0 $row_boxes]
set row_bottom [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
set row_top [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
set row_east [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 2}]]
set strip_top [expr {$row_bottom - [dbu $macro_halo_y]}]

proc spread {from to pitch} {
  set count [expr {max(1, int(ceil(($to - $from) / double([dbu $pitch]))))}]
  set step [expr {($to - $from) / double($count)}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {round($from + ($index + 0.5) * $step)}]
  }
  return $points
}

set spare_clusters {}
set strip_y [expr {round(([$core yMin] + $strip_top) / 2.0)}]
foreach x [spread [$core xMin] $row_east $spare_pitch] {
  lappend spare_clusters [list $x $strip_y]
}
set channel_y [expr {round(($row_bottom + $row_top) / 2.0)}]
set west [$core xMin]
foreach box $row_boxes {
  if {[lindex $box 0] - $west >= [dbu $spare_channel_width]} {
    lappend spare_clusters [list [expr {round(($west + [lindex $box 0]) / 2.0)}] $channel_y]
  }
  set west [lindex $box 2]
}
set east_rows [spread [$core yMin] [$core yMax] [expr {$spare_pitch * 1.25}]]
foreach x [spread $row_east [$core xMax] $spare_pitch] {
  foreach y $east_rows {
    lappend spare_clusters [list $x $y]
  }
}

# The clock pins of the spare flip-flops join the nearest leaf net of clk that no clock gate
# drives, so that the flip-flops are timed and a fix can use them as they stand.
set clock_port_net [[$block findBTerm clk] getNet]
proc ungated_clk {net} {
  global clock_port_net
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq $clock_port_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
  }
  return 0
}
# a leaf net is one whose every load is the clock pin of a flip-flop
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set sinks 0
  set others 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set box [$inst getBBox]
      set x [expr {$x + [$box xMin]}]
      set y [expr {$y + [$box yMin]}]
      incr sinks
    } else {
      incr others
    }
  }
  if {$sinks > 0 && $others == 0 && [ungated_clk $net]} {
    lappend leaf_nets [list $net [expr {$x / $sinks}] [expr {$y / $sinks}]]
  }
}
if {[llength $leaf_nets] == 0} {
  error "no ungated leaf net of clk for the spare flip-flops"
}
proc nearest_leaf {point} {
  global leaf_nets
  set best ""
  set best_distance 0
  foreach leaf $leaf_nets {
    lassign $leaf net x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# cells of a cluster, every input on the cluster's own low tie, started at the cluster's point
set spare_cells {}
set cluster_index 0
foreach point $spare_clusters {
  set cluster [format c%02d $cluster_index]
  incr cluster_index
  set cluster_cells {}
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1$spare_flavour] spare_${cluster}_0]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  [$tie findITerm L] connect $tie_net
  lappend cluster_cells $tie
  set leaf [nearest_leaf $point]
  set index 1
  foreach {cell count} $spare_mix {
    set master [$db findMaster $cell$spare_flavour]
    if {$master eq "NULL"} {
      error "no spare master $cell$spare_flavour"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      incr index
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $leaf
          touch $leaf
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cluster_cells $inst
    }
  }
  foreach inst $cluster_cells {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  touch $tie_net
  set spare_cells [concat $spare_cells $cluster_cells]
}
