set ldt_mode func
source constraints/ldt_common.sdc
