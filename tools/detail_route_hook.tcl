# Detailed route options of the router

# Stop a route that has not converged by the time limit, with its violations left and reported.
lappend tool_args -droute_time_limit $::env(ROUTE_TIME_LIMIT)
