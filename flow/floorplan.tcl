source flow/setup.tcl
load_design

set block [ord::get_db_block]

# The revision ties and their nets are dont_touch from here on, so that no repair removes, clones or
# merges the pair that a change in the metal layers alone rewires.
set revision_ties 0
foreach inst [$block getInsts] {
  if {![string match {u_csr.g_metal*.u_tie.u_*} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_ties
}
if {$revision_ties != 8} {
  error "found $revision_ties revision ties, expected 8"
}
puts "floorplan: $revision_ties revision ties and their nets kept by dont_touch"

set site_name asap7sc7p5t
set site ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site_name]
  if {$found ne "NULL" && $found ne ""} {
    set site $found
    break
  }
}
if {$site eq ""} {
  error "no site $site_name in the libraries"
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# die of 4:1 whose core holds cells and macros at 52%, snapped to whole rows and sites
set utilization 0.52
set aspect 4.0
set core_space [expr {8 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_target [expr {(10 * $core_space + sqrt(36 * $core_space ** 2 + 16 * $core_target)) / 8}]
set rows [expr {round(($die_target - 2 * $core_space) / $row_height)}]
puts [format "floorplan: derived %d rows and %d sites" $rows \
  [expr {round(($aspect * ($rows * $row_height + 2 * $core_space) - 2 * $core_space) / $site_width)}]]

# the outline is fixed at RTL freeze, so later netlists keep it
if {$::env(FLOORPLAN_ROWS) ne ""} {
  set rows $::env(FLOORPLAN_ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_space}]
set sites [expr {round(($aspect * $die_height - 2 * $core_space) / $site_width)}]
if {$::env(FLOORPLAN_SITES) ne ""} {
  set sites $::env(FLOORPLAN_SITES)
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_space}]
set actual [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: %d cells of %.1f um2, %d macros of %.1f um2" \
  $cell_count $cell_area $macro_count $macro_area]
puts [format "floorplan: core target %.1f um2 at %.0f%% utilization, die aspect %.1f" \
  $core_target [expr {100 * $utilization}] $aspect]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %.3f um, %d sites of %.3f um), utilization %.2f%%" \
  $core_width $core_height $rows $row_height $sites $site_width [expr {100 * $actual}]]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f um inside" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_space]

set die [lmap value [list 0 0 $die_width $die_height] {format %.3f $value}]
set core [lmap value [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]] {format %.3f $value}]
initialize_floorplan -site $site_name -die_area $die -core_area $core

source $platform/openRoad/make_tracks.tcl

save_design
