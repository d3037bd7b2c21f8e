set ldt_mode mbist
source constraints/ldt_common.sdc
