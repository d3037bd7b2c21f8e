set ldt_mode capture
source constraints/ldt_common.sdc
