# Settings of laypnr's own for the sessions that write the timing views

# The views time the inputs of a gate one by one, as sta does flat. laypnr
# by default takes inputs that may switch together as hastening the early
# edge, which made the slow view ask up to 35 ps more hold than flat timing
# at ahb_hsel and ahb_htrans[1].
proc timing_view_settings {} {
  set_joint_inputs 0
}
