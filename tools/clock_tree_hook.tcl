# Tree builder options of the router

# Bound the skew, which the tree builder would otherwise spend on timing.
lappend tool_args -max_skew $::env(CLOCK_MAX_SKEW)
