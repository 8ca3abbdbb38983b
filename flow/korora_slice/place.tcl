# Slice scan chains, stitched once the flops have their places

korora_scan_stitch [korora_scan_flops clk] 0 4

# the port buffers and ties added since the grid was built
global_connect
