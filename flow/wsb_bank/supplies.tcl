# Tie every new cell to the supplies, and stop if any pin or strap is left loose
global_connect
check_supplies
