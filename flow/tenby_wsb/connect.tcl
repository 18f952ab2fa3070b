# Port and repair buffers added since the grid was built get their supplies here
global_connect
check_supplies
