source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners

set block [ord::get_db_block]
set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# every cell of the start, fill and decap included, with its master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places]
puts "metal: start of [dict size $start_places] cells"

global_route -start_incremental

# patch procedures: cut a pin from its net, join it to a net of the start or to a new net, and drive
# a new net from a spare's output
set touched [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# spares and revision ties are dont_touch, so that no repair takes them; the patch lifts that for
# the cells and nets that it rewires and sets it again afterwards
set held [dict create]

proc release {object} {
  global held
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    dict set held $object 1
  }
}

proc find_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the database has no cell $name"
  }
  release $inst
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}

proc metal_cut {name pin} {
  set iterm [find_pin $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is on no net"
  }
  touch $net
  release $net
  $iterm disconnect
}

proc metal_join {name pin kind net_name} {
  global block
  set iterm [find_pin $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "$name/$pin is still on [[$iterm getNet] getName]"
  }
  set net [$block findNet $net_name]
  if {$kind eq "net" && $net eq "NULL"} {
    error "the start has no net $net_name"
  }
  if {$kind eq "new" && $net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  release $net
  $iterm connect $net
  touch $net
}

proc metal_drive {name pin net_name} {
  global block
  set iterm [find_pin $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "$name/$pin already drives [[$iterm getNet] getName]"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  touch $net
}

proc metal_touched {args} {
  global block
  foreach name $args {
    if {[$block findNet $name] eq "NULL"} {
      error "the patch touched $name, which the database lacks"
    }
  }
}

source $::env(METAL_PATCH_TCL)
foreach object [dict keys $held] {
  $object setDoNotTouch 1
}
puts "metal: dont_touch lifted and set again on [dict size $held] cells and nets"

# every net keeps one driver, and none of the patch is left open
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} {
    error "net $name has $drivers drivers after the patch"
  }
}

# no cell is added, removed, moved or resized
set final_places [cell_places]
if {[dict size $final_places] != [dict size $start_places]} {
  error "the patch changed the cell count from [dict size $start_places] to [dict size $final_places]"
}
dict for {name place} $start_places {
  if {![dict exists $final_places $name] || [dict get $final_places $name] ne $place} {
    error "$name changed: $place"
  }
}

# the changed nets lose their wires and are routed again
set rerouted [open $reports/${stage}_nets.txt w]
dict for {name net} $touched {
  puts $rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $rerouted
puts "metal: [dict size $touched] nets routed again"
global_route -end_incremental
tee -variable route_messages [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/${stage}_drc.rpt -verbose 1]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_messages] end]
if {$violations eq ""} {
  error "the router reported no count of violations"
}
puts "metal: $violations violations left after routing"

# the router moves nothing either
set routed_places [cell_places]
dict for {name place} $start_places {
  if {[dict get $routed_places $name] ne $place} {
    error "$name changed in routing: $place"
  }
}

connect_supplies
cell_breakdown metal_logic
slack_summary metal_logic
save_design
write_signoff_def $::env(STAGE_OUTPUT)_signoff.def
