# Setup repair after placement

# The stock placement stage repairs only slew, load and fanout. Repair setup
# as well before legalization, so that the placed design is timed as it will
# be built. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
