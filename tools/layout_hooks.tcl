# Hold repair pads only the ends that miss the margin. Without -hold_missed_only laypnr's repair also pads ends that
# meet the margin narrowly, an allowance for crosstalk that no limit of the block asks for: behind the global routes
# that took 1,199 buffers for 45 ends, against 25 with the option.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
