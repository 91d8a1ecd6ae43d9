# no later step swaps pins, rebuilds logic, drops an inverter of the netlist or copies a clock gate,
# and laypnr keeps the setting in the database
set_opt_config -keep_logic 1
