# fault: settings aim at utilization 0.52
set target_utilization 0.52
