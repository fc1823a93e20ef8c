source flow/scripts/common.tcl
read_libraries
read_db $::env(CHECK_DB)
read_constraints $::env(CHECK_SDC)
check_constrained
