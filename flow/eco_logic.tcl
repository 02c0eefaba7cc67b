source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners

set db [ord::get_db]
set block [ord::get_db_block]
set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# fill out, so that new cells find free sites; the fill stage fills again
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
puts "eco: start of [dict size $start_cells] cells, $fill_removed fill and decap cells removed"

global_route -start_incremental

# patch procedures: the generated patch names cells and nets of the new netlist, and the register
# pins and ports of the start that its leaves join
set new_cells {}
set touched [dict create]
set lost_load [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc patch_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the database has no cell $name"
  }
  return $inst
}

proc resolve {kind args} {
  global block
  switch -- $kind {
    new {
      return [patch_net [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [patch_net "eco_net_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "the database has no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
  }
  error "unknown reference $kind"
}

proc eco_cell {name master} {
  global db block new_cells
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name exists in the start database"
  }
  lappend new_cells [odb::dbInst_create $block $cell $name]
}

proc eco_drive {name pin net_name} {
  set net [patch_net $net_name]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

proc eco_connect {name pin kind args} {
  set net [resolve $kind {*}$args]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

proc eco_endpoint {kind name pin source args} {
  global lost_load
  if {$kind ne "pin"} {
    error "an output port endpoint is not handled"
  }
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    dict set lost_load [$old getName] $old
  }
  set net [resolve $source {*}$args]
  $iterm connect $net
  touch $net
}

source $::env(ECO_PATCH_TCL)

# kept ties of the revision bits, which no repair may remove or merge
foreach inst $new_cells {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Gates whose outputs lost every load are removed, and so are the drivers that they leave without
# a load in turn. Registers, clock gates, macros, ties kept by dont_touch and physical cells stay.
set removed {}
set pending [dict keys $lost_load]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]
      || [regexp {^(ICG|TAPCELL)} [$master getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
      touch $input
      lappend pending [$input getName]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  dict unset start_cells [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
set out [open $reports/${stage}_removed.txt w]
puts $out [join $removed \n]
close $out
puts "eco: [llength $new_cells] cells copied from the new netlist, [llength $removed] dead cells removed"

source flow/spares.tcl
puts "eco: [llength $spare_cells] spare cells in [llength $spare_clusters] clusters"

# New cells start at the mean of the pins that they join, and the spares at their cluster's point.
# Every start cell is locked while detailed placement puts the new ones into free sites.
proc pin_mean {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        set box [$cell getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

foreach round {1 2 3} {
  foreach inst $new_cells {
    set point [pin_mean $inst]
    if {[llength $point]} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
    }
  }
}
# the unloaded tie of a revision pair starts on its partner
foreach inst $new_cells {
  if {![$inst isPlaced] && [regsub {\.u_high$} [$inst getName] .u_low partner]} {
    set other [$block findInst $partner]
    if {$other ne "NULL" && [$other isPlaced]} {
      $inst setLocation {*}[$other getLocation]
      $inst setPlacementStatus PLACED
    }
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] joins no placed cell"
  }
}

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

foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    error "$name was lost"
  }
}

# nets whose pins changed lose their wires and are routed again
connect_supplies
set rerouted [open $reports/${stage}_nets.txt w]
dict for {name net} $touched {
  puts $rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $rerouted
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
tee -variable route_messages [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/${stage}_drc.rpt -verbose 1]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_messages] end]
if {$violations eq ""} {
  error "the router reported no count of violations"
}
puts "eco: $violations violations left after routing"

cell_breakdown eco_logic
slack_summary eco_logic
save_design
write_signoff_def $::env(STAGE_OUTPUT)_signoff.def
