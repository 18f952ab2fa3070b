# Before global route: clock nets on M5 and M6 only. The tree was built and
# balanced with M5's resistance, and from M4 down a clock net has to go round
# the SRAMs, whose obstructions reach M4, so leaves in or beside the pin
# channels came out up to 150 ps late at global route.
set_routing_layers -clock M5-M6
