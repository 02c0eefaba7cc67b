source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners

set block [ord::get_db_block]
set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)

# the netlist leaves out cells that have no logic: taps, fill and decaps
connect_supplies
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_db $::env(STAGE_OUTPUT).odb
write_signoff_def $::env(STAGE_OUTPUT).def

write_verilog -remove_cells $physical $::env(STAGE_OUTPUT).v

# The router's own extraction spreads a long wire's coupling along it, where the sign-off extractor
# puts it at the far end of each segment, and so it clocked the macros 6 to 12 ps earlier than
# sign-off (run 20); on the release 1.3 layout it read 1.4 ps less hold (run 32). The released
# parasitics come from the sign-off extractor, on the DEF above.
set ::env(EXTRACT_DEF) $::env(STAGE_OUTPUT).def
set ::env(EXTRACT_SPEF) $::env(STAGE_OUTPUT).spef
exec $::env(OPENROAD) -threads $::env(OPENROAD_THREADS) -no_init -exit flow/extract.tcl \
  >& [file dirname $reports]/logs/${stage}_extract.log
read_spef $::env(STAGE_OUTPUT).spef
clock_reports $reports/${stage}_clock.rpt
timing_reports $reports/${stage}_timing.rpt
latency_summary final
slack_summary final
cell_breakdown final
