# Floorplan, scan and routing settings, shared by the layout stages and the floorplan check

# floorplan and scan
set core_utilization 0.53
# The outline is frozen here (core side in um, a multiple of 2.16); left empty, it is sized from the netlist.
set core_side_frozen 209.52
set keepout_width_fraction 0.2
set keepout_height_fraction 0.25
set scan_chain_count 16
set region_names {D I S0 S1 S2 O C T}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
