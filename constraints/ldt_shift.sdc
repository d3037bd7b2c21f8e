set ldt_mode shift
source constraints/ldt_common.sdc
