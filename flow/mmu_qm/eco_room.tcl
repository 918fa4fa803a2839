# Room for the queue-manager ECO

# Pad the cells of admission and victim selection by two sites on each
# side, so that legalization leaves free sites among them. The admission
# and pushout changes that are planned after netlist freeze then place
# their new cells beside the logic that they change.
set padded [get_cells -filter "is_macro == false" {u_admission.* u_pushout_sampler.*}]
if {![llength $padded]} {
  error "no admission or victim selection cells found"
}
set_placement_padding -instances $padded -left 2 -right 2
puts "ECO room: [llength $padded] admission and victim selection cells padded"
