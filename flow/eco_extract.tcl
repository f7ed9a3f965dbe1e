# Extraction of a copy of the round's database, for flow/eco.tcl
# This runs in a session of its own, because extract_parasitics drops the router's patches
# from the database that it extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_extract.odb 5_1_grt.sdc

# Cut resistances of sign-off's extraction
set tech [ord::get_db_tech]
foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
