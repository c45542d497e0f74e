# global routing keeps a quarter of each layer's tracks for pin access and vias, the platform's adjustment; M3
# keeps a fifth, since the release's selection logic west of the north channels fills one M3 edge one track
# past the quarter while free tracks remain under it
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M3 0.20
