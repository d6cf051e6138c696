# ----------------------------------------------------------------------------
# clock_mend.tcl : the last design rule markers after the clock ECO, mended
#                  as the route mend stage mends the route fix stage's
# ----------------------------------------------------------------------------

# On trial t21c the clock ECO's own passes, which route the marker nets again
# without holding the places closed, left 15, 13 and 8 markers, most of them
# M3 end-of-line markers between the same two nets. The route mend stage's
# passes close each place once faulty and move the cells at markers that come
# back.
set mend_stage  7_clock_mend
set stage_input 7_clock_eco
source [file join [file dirname [info script]] route_mend.tcl]
