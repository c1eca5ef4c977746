# DEF of a checkpoint, for its layout picture
source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_DB)
write_def $::env(DEF_FILE)
