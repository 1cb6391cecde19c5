# The router copies late registers next to their far loads.
set_opt_config -copy_registers any
