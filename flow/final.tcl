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

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
clock_reports $reports/${stage}_clock.rpt
timing_reports $reports/${stage}_timing.rpt
latency_summary final
slack_summary final
cell_breakdown final
