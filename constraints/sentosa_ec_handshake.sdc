# APB TO CORE
# These crossings exist only while the core and the APB domain run on different clocks, so
# scan mode, where both run on scan_clk, times them as ordinary paths.

# CLK_SEL also reaches the core through a two-stage synchronizer, which raises mode_change.
set_max_delay 9.765625 -ignore_clock_latency -to [get_pins u_sync_clk_sel/stage1*/D]
set_false_path -hold -to [get_pins u_sync_clk_sel/stage1*/D]

# The four-phase request is synchronized into the core domain.
set_max_delay 9.765625 -ignore_clock_latency -to [get_pins u_handshake_core/u_req/stage1*/D]
set_false_path -hold -to [get_pins u_handshake_core/u_req/stage1*/D]

# Address, data and direction are held from the request until the next start, so the core
# samples them only while they are stable, two core cycles after the request at the earliest.
set held_request [get_cells {u_handshake_pclk/req_write* u_handshake_pclk/req_addr* u_handshake_pclk/req_wdata*}]
set_max_delay 9.765625 -ignore_clock_latency -from $held_request -to [get_clocks $core_clock]
set_false_path -hold -from $held_request -to [get_clocks $core_clock]

# CORE TO APB
# The acknowledge is synchronized into the APB domain.
set_max_delay 9.765625 -ignore_clock_latency -to [get_pins u_handshake_pclk/u_ack/stage1*/D]
set_false_path -hold -to [get_pins u_handshake_pclk/u_ack/stage1*/D]

# Read data and the error flag are held with the acknowledge until the request falls.
set held_response [get_cells {u_handshake_core/ack_rdata* u_handshake_core/ack_error*}]
set_max_delay 9.765625 -ignore_clock_latency -from $held_response -to [get_clocks $apb_clock]
set_false_path -hold -from $held_response -to [get_clocks $apb_clock]

# Commit, tracker limit, identification error and output clip events cross as toggles, each
# held for 16 core cycles, into two-stage synchronizers.
set event_stages [get_pins {u_event_commit/u_sync/stage1*/D u_event_track_limit/u_sync/stage1*/D
  u_event_ident_error/u_sync/stage1*/D u_event_out_clip/u_sync/stage1*/D}]
set_max_delay 9.765625 -ignore_clock_latency -to $event_stages
set_false_path -hold -to $event_stages

# The core-in-reset level is synchronized for STATUS.CORE_RESET and the bus timeout.
set_max_delay 9.765625 -ignore_clock_latency -to [get_pins u_sync_core_reset/stage1*/D]
set_false_path -hold -to [get_pins u_sync_core_reset/stage1*/D]
