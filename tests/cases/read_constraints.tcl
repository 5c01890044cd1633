source flow/settings.tcl
source flow/common.tcl
read_slow_liberty
read_db $::env(INPUT_DB)
read_constraints $::env(SDC)
