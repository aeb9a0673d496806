# Flow constraints

# Read the block constraints, then the scan port constraints on top
source $::env(AX_CONSTRAINTS_DIR)/ammer_xbar.sdc
source $::env(AX_CONSTRAINTS_DIR)/scan.sdc
