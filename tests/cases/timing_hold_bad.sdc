# Functional constraints with 1 ns of hold uncertainty, which no path meets at TT

source constraints/func.sdc
set_clock_uncertainty -hold 1000 [all_clocks]
