# The project's constraints plus one exception on a port that does not exist
source constraints/lfib.sdc
source constraints/lfib_scan.sdc
# A misspelt port: the flow checks must stop here.
set_false_path -hold -from [get_ports prs_tag*]
