# Hold repair of the failing ends alone. With a hold margin just under 0 the repair
# still pads ends that meet hold narrowly as soon as one end misses: on release 2.2's
# global routes two ends missed by 3.4 and 2.5 ps, and the repair added 457 delay
# cells, 454 of them at ends that met.
proc repair_hold_failing {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
