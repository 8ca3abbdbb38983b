# Top scan chains: 32 to 34 hold the clk registers and 35 the pclk ones

korora_scan_stitch [korora_scan_flops clk] 32 3
korora_scan_stitch [korora_scan_flops pclk] 35 1

# the port buffers and ties added since the grid was built
global_connect
