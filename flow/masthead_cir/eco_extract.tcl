# Parasitics of a routed database at sign-off's corners, in a session of its own
# Extraction rewrites the wires that it measures, so nothing is written back.
source $::env(PROJECT_ROOT)/flow/common/stage.tcl
read_db $::env(EXTRACT_DB)
write_corner_spefs $::env(EXTRACT_SPEF)
