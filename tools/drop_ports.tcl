# Ports made internal in a netlist copy
# The equivalence check compares a netlist without the scan outputs, which
# the RTL ties low, so each named port becomes a wire of the same width.
lassign $argv source target
set ports [lrange $argv 2 end]
set in [open $source]
set text [read $in]
close $in
foreach port $ports {
  regsub -all "(\[(,\\s\])$port\\s*,\\s*" $text {\1} text
  regsub -all ",\\s*$port\\s*\\)\\s*;" $text ");" text
  regsub -all "\\m(output)(\\s+(?:\\\[\[^\]\]+\\\]\\s*)?$port\\s*;)" $text {wire\2} text
}
set out [open $target w]
puts -nonewline $out $text
close $out
