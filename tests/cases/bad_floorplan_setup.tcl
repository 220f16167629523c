set design baltrum_slice
set core_utilization 0.53
set aspect_ratio 1.5
set scan_chains 2
set macro_halo 1.08
set min_layer M1
set max_layer M5
