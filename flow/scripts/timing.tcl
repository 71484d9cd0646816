read_sdc $::env(FLOW_SDC)
source $::env(RC_TCL)
set_dont_use $tech_dont_use
