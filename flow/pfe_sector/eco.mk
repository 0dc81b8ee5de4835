# Partition ECO lists, taken from the misses of the partition's sign-off run 04
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R

# scan_in[0] to its first flop missed hold by 0.6 ps at FF
export ECO_HOLD_PINS = u_encode_sequencer.staging_points[3]$$_DFFE_PP_/SI

# M3 corner-to-corner spacing at (5.14, 84.18) um, which the router's own check passed
export ECO_REROUTE_NETS = net2698 scan_en_chain_12_18_net
