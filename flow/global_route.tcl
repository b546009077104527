source [file join [file dirname [info script]] corner_rc.tcl]

# ROUTING RESOURCES
# Metal2 carries the pin escapes of every row and crowds first, so global routing keeps most of it free for the
# detailed router. Metal3 keeps less in reserve: the channel mouths between the SRAMs are crossed only by Metal3
# and Metal5, and at half of Metal3 the coef_v and coef_y channel overflowed by 153 tracks (6 at 0.3).
# The line stores' read data runs up and down beside the column on Metal2 and Metal4 to the vertical filter. No
# standard cell has a pin on Metal4, so it keeps the smallest reserve.
# With the gating of release 1.1 the east mouth of the coef_v and coef_y channel and the gcells beside the column's
# east edge lacked one or two tracks on a few gcell edges in most trial layouts at 0.55, 0.25 and 0.15 on Metal2,
# Metal3 and Metal5, while detailed routing left no violation. Each reserve is therefore 0.05 smaller. Region
# adjustments took capacity away on top of the layer's own, and made those gcells worse.
# Set here rather than at the floorplan, so that placement does not spread cells by them.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5
