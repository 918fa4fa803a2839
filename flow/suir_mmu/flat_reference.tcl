# Flat clock reference of the routed top at one corner
#
# The outN_ready ports are not registered at the pin, and their budget counts
# from the register at the mean clock arrival, which the SDC picks when it is
# read. The top alone sees only its own registers; flat timing takes the mean
# of the whole chip, whose registers are mostly the partitions'. This session
# reads the whole hierarchy, as flat timing does, and writes the early and late
# clock arrival of the register that the SDC picks there, for the top's hold
# repair of the cones (route_flat_hold.tcl).
#
# Output, one line: reference CLOCK CORNER PIN EARLY_PS LATE_PS

source [file join [file dirname [info script]] .. .. scripts read_hierarchy.tcl]

set reference [at_mean_arrival $env(CLOCK)]
set at [lsearch -exact $reference -reference_pin]
if {$at < 0} {
  refuse "the SDC found no register at the mean clock arrival of $env(CLOCK)"
}
set pin [lindex $reference [expr {$at + 1}]]
set early [get_property $pin arrival_min_rise]
set late [get_property $pin arrival_max_rise]
if {![string is double -strict $early] || ![string is double -strict $late]} {
  refuse "no clock arrival at [get_full_name $pin]"
}
set handle [open $env(OUT).new w]
puts $handle [format "reference %s %s %s %.3f %.3f" $env(CLOCK) $env(CORNER) [get_full_name $pin] $early $late]
close $handle
file rename -force $env(OUT).new $env(OUT)
puts [format "flat reference: %s at %s, %s, clock arrival %.1f ps early, %.1f ps late" $env(CLOCK) $env(CORNER) \
  [get_full_name $pin] $early $late]
