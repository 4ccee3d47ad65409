# Moves one bank pin to the west edge, which the floorplan check must refuse.
place_pin -pin_name wr0_valid -layer M4 -location {0 100} -pin_size {0.024 0.096} -force_to_die_boundary
