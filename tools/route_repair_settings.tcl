# Routed repair settings of the top

# Weigh area lightly against slack
# laypnr's repair_timing trades the area that it adds against the slack that it gains, and at its
# default weight it stopped after two cells on the routed top (top-final-6). The weight is the
# share of area, in percent, that 1% of the period is worth.
set_opt_config -area_per_period $::env(ROUTE_AREA_PER_PERIOD)
