# Hold repair options of the router

# Pad no end that already meets the margin. The repair would otherwise pad ends that meet narrowly too.
lappend tool_args -hold_missed_only
