set line_mode eth
source constraints/line.sdc
