source flow/common.tcl
read_db $::env(EXTRACT_DB)
extract_corners $::env(EXTRACT_PREFIX)
