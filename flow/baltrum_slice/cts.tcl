# clock tree
set clock_port clk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30

# sram clock pins
set sram_clock_pins {rclk wclk}

# hold repair
set hold_margin_ps 5
set hold_buffer_percent 9
