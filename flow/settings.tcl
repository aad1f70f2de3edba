# Flow settings of cahow_dfe, by stage (um unless stated)

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {L R SL}
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# floorplan
set core_utilization 0.54
set aspect_ratio 1.6
set core_rows 551
set core_sites 4402
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# regions, as fractions of the core width, west to east
set west_fraction 0.43
set middle_fraction 0.45

# macros
# Pins sit on the west edge of every macro. The history and alignment macros
# are mirrored (MY) so that their pins face east, the banks stay R0.
set macro_orient {u_hist0 MY u_hist1 MY u_align MY u_bank_a R0 u_bank_b R0}
set macro_halo 1.08
set macro_pin_keepout 4.32
set bank_strip_gap 1.08
set bank_x_fraction 0.45
set align_pin_room 6.48
set tap_distance 25

# transmit strips
set tx_strip_depth 3.24
set tx_r1_patterns {*u_tx/*r1_*}
set tx_r2_patterns {*u_tx/*r2_* *u_tx/out_*}

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# power grid
set pdn_m7_pitch 10.8
set pdn_top_pitch 21.6

# routing
set min_routing_layer M2
set clock_min_routing_layer M4
set grt_layer_adjustment 0.25
set max_routing_layer M7

# scan
set scan_chains 32
set scan_max_length 500
set pclk_chains {31}

# placement
set place_density 0.62
