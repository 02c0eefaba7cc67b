foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# The extractor reads each cut's resistance from the database in ohms, and setRC.tcl gives it in the
# command unit, which the Liberty sets to kilohms. A session in other units would leave the vias
# near 0 ohm, so it stops.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getName] in {V1 V2 V3 V4 V5 V6} && [$layer getResistance] < 1.0} {
    error "cut layer [$layer getName] holds [$layer getResistance] ohm per cut"
  }
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
