# Routing settings that reach above the signal layers, for the check's own test
set_routing_layers -signal M2-M8 -clock M4-M7
