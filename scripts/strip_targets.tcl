# the strip revision places the base's netlist in 93% of the base's free area, about 55%
set target_utilization 0.55
