set line_mode otn
source constraints/line.sdc
