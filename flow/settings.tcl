# FLOORPLAN
set target_utilization 0.46
set aspect_ratio 1.6
set macro_halo 2.0
set bank_channel 12.0
set pin_layers {M4 M5}

# POWER GRID
set top_supply_layer M9

# ROUTING
set signal_layers {M2 M7}
