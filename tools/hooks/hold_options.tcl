# Hold repair pads only the ends that miss the margin, and only up to it.
lappend ::hold_options -hold_missed_only
