# Extraction of the top's ECO database in a session of its own (flow/eco_top.tcl)
# extract_parasitics orders every wire of the database that it reads. In the ECO session that
# ordering stayed in memory: the next round's router then met 8,044 markers in a 300 x 140 um window
# of the south channel (a probe on 6_final of the 56e974b top after extraction, against 0 before),
# repaired those of the regular nets, and left the held clock trunk and branch nets without their
# minimum-area patches (28 Min Area markers at sign-off in the run of ae13c2b). Here the database is
# read from the checkpoint that the round wrote, and this session writes only the SPEF.
set db_file $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
read_db $db_file
set_cmd_units -time ns -capacitance pF -current mA -voltage V -resistance kOhm -distance um
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "Writing $spef"
write_spef $spef
