# clock tree
# SLVT buffers, since the slice's insertion counts into the flat 590 ps to every flop
set clock_port clk
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
# Smaller leaf clusters, since 20 sinks over 30 um gave 74.5 ps of clock slew at TT against 60,
# and 14 sinks over 20 um still gave 65.1 ps on 7 pins.
set clock_cluster_size 12
set clock_cluster_diameter 16

# Ahead of the tree builder, the port's sinks are split by strip between the SRAM columns and by
# half, so that no clock net crosses a column outside its channel.
set pre_cts_script flow/lib/clock_ribs.tcl

# sram clock pins
set sram_clock_pins {rclk wclk}

# hold repair
set hold_margin_ps 5
set hold_buffer_percent 9
