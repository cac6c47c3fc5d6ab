# the reduced-outline revision's target applied to the base database
set target_utilization 0.55
