# FLOORPLAN
set core_utilization 0.56        ;# cells and macros over the core, at the scan netlist's area
set core_utilization_tolerance 0.04  ;# placement adds port buffers and repair
set core_aspect 0.5              ;# height over width, long side east-west
set core_fixed_size {389.448 194.940}  ;# core in um, fixed at RTL freeze from 56% of that netlist
set core_margin 2.16             ;# die edge to core edge
set macro_master fakeram_256x64
set macro_halo 1.08              ;# rows cut round every macro
set lane_channel_min 8.0         ;# between a lane's two macros, pins facing
set lane_channel_max 11.0
set band_end_min 10.0            ;# free core at each end of a band of eight lanes
set buffer_west_gap 12.0         ;# ingress logic between the west core edge and the buffer macros
set middle_macro_gap 4.0         ;# between the pairs in the middle region
set through_bus_span 0.6         ;# through-bus pins stay in this middle share of the width
set through_bus_pin_inset 1.0    ;# through-bus pins keep off a macro's side edges
set through_bus_strip_rows 8     ;# stage-1 and stage-2 strips
set eco_room_height 8.0          ;# partial blockage at the control end of each lane channel
set eco_room_density 60         ;# percent of that area open to cells

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set pin_layer_adjustment 0.25    ;# share of the M2 and M3 tracks that global routing leaves to the detailed router
set upper_layer_adjustment 0.2   ;# the same on M4 to M7

# CELLS
set slvt_max_share 0.28
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* ICGx*DC*}

# PLACEMENT
set place_density 0.62
set place_route_check_overflow 0.6  ;# density overflow share at which the placer starts to look at routes
set place_route_target 0.9          ;# routing demand over adjusted capacity that cell swelling aims at
set place_crowded_span {0.40 0.72}  ;# share of the core width where the buses of the middle region meet
set place_crowded_rise 12.0         ;# um above the south band where that area starts, and it ends halfway up
set place_crowded_density 45        ;# percent of that area open to cells during global placement

# TIMING ECO
set eco_setup_margin 12          ;# ps of setup slack that the routed paths must reach at the slow corner
set eco_path_count 200           ;# worst paths examined in each round
set eco_rounds 4

# SPARE CELLS
set spare_mix {AND2x2 2 OR2x2 1 NAND2x1 1 NOR2x1 1 XOR2x2 1 XNOR2x2 1 AOI21x1 1 OAI21x1 1 AO21x1 1 OA21x2 1 AO22x1 1 INVx1 2 BUFx4f 1}
set spare_flavour L              ;# the fastest flavour, since a metal-only change can't swap threshold later
set spare_pitch {36.0 24.0}      ;# grid of cluster points over the middle region, um
set spare_lane_inset 11.0        ;# lane cluster point inside the channel from its control end, past the ECO room, um
set spare_radius 5.0             ;# every cell of a cluster within this distance of its point, um
set spare_ring_area {0.0 0.55 0.52 1.0}  ;# share of the core (x1 y1 x2 y2) where clusters also hold a ring-clock flop
set spare_reach 45.0             ;# distance for the reach figure of the report, um
set spare_sample_step 8.0
set spare_take_distance 20.0     ;# um from its place within which a new gate of a base-layer ECO takes a spare
set spare_take_readers 4         ;# pins that such a gate may serve
