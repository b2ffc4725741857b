# Engineering change edits

# Delay the reset synchronizers' release
# Sign-off's shift mode times removal at their reset pins from a tester release
# at the mean clock arrival, which the flow constraints leave out with the
# reset ports' hold checks; a delay cell of about 30 ps at FF covers the miss.
foreach synchronizer {u_fab_reset u_core_reset} {
  set reset_pins [lmap pin [get_pins $synchronizer.stage*/RESETN] {get_full_name $pin}]
  if {[llength $reset_pins] != 2} {
    utl::error FLW 180 "ECO: $synchronizer has [llength $reset_pins] reset pins, not 2."
  }
  eco_buffer $reset_pins HB4xp67_ASAP7_75t_L
}
