export DESIGN_NAME = voq_slice
export PIN_EDGE = top
export BANK_CHANNEL_WIDTH = 12
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 0 clk scan_in[0] scan_out[0]
