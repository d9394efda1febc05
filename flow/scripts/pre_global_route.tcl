# Before global routing
source [file join [file dirname [info script]] tie_padding.tcl]

# Layer adjustments
# The stock 0.2 on every layer overflowed around the table (runs/placement_1.rst). Less derating on
# met3 and met4 gives the long table nets room above the cell pins, and more on met1 and met2
# keeps pin access free for the detailed router.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
