# Limits that the layout does not meet, to see each figure fail
set limit(core_skew) 0.1
set limit(clock_transition) 0.3
set limit(floorplan_utilization_pct) 40.0
