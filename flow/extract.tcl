source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

# ROUTED PARASITICS IN A SESSION OF THEIR OWN
# Extraction drops the router's patches from the database it reads (13,611
# M2 minimum-area markers in the top's deck when the eco stage extracted and
# wrote its database in one session), so a stage that edits a routed
# database reads its parasitics from this session's SPEF.
read_db $::env(EXTRACT_DB)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
