# Known-bad slice placements for scripts/check_abstract.py, in the form of flow/qrl_top/floorplan.tcl: the
# north-east slice stands at R0, so its pin edge faces the die edge and not the spine. The check must fail on it.
place_macro -macro_name [lindex $slices 0] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [lindex $slices 1] -location [list $west_x $south_y] -orientation MX
place_macro -macro_name [lindex $slices 2] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [lindex $slices 3] -location [list $east_x $south_y] -orientation R180
