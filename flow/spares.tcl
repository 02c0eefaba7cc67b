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

# cluster points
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

# The spare flip-flops join clk ahead of the tree, so that the tree builder balances them with the
# other ungated sinks. They stay without dont_touch, because the tree builder moves every clock pin
# onto its own leaf nets and a dont_touch cell refuses that. With D tied and QN open, no repair
# finds a path through them.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "the clk port has no net for the spare flip-flops"
}

# cells of a cluster, every input on the cluster's own low tie, started at the cluster's point
set spare_cells {}
set cluster_index 0
foreach point $spare_clusters {
  set cluster [format c%02d $cluster_index]
  incr cluster_index
  set cluster_cells {}
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1$spare_flavour] spare_${cluster}_0]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  [$tie findITerm L] connect $tie_net
  lappend cluster_cells $tie
  set index 1
  foreach {cell count} $spare_mix {
    set master [[ord::get_db] findMaster $cell$spare_flavour]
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
          $iterm connect $clock_net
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
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  set spare_cells [concat $spare_cells $cluster_cells]
}
