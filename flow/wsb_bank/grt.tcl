# Before global route: clock nets that drive buffers and clock gates on M5 and M6. The tree was
# built and balanced with M5's resistance, and from M4 down a clock net has to go round the
# SRAMs, whose obstructions reach M4, so such nets in or beside the pin channels came out up to
# 150 ps late at global route. The router applies this range to those nets only, and routes the
# leaf nets into registers on the signal layers.
set_routing_layers -clock M5-M6
