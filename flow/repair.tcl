# Timing repair as the stages after the tree run it

# Hold repair pads only the ends that miss the hold margin. Left to itself it also keeps slack in hand
# at ends that already meet the margin, for the wires to come, and at global route that put 1,150 of
# its 1,690 hold buffers on ends that met it (runs/power_recovery.rst). The ECO stage times extracted
# wires and mends what routing takes away. The platform bars its fractional cells, the delay cells
# among them, so hold was padded with chains of BUFx2 of about 11 ps each at FF, where a delay cell
# gives up to 29 ps in one cell. Each stage bars them again when it loads the design.
proc ::repair_timing_helper {args} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -hold_missed_only -verbose {*}$args
}
