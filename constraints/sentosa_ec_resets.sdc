# RESETS
# rst_n and presetn are asynchronous and reach only reset synchronizers, which also take their
# asynchronous assertion. A zero input delay on the APB domain's clock gives each port a start,
# so that the bound below times the synchronizers' first stages and the core's asynchronous
# clears: the release is bounded to one clk_a period, and its hold is not timed.
set_input_delay 0.0 -clock $apb_clock [get_ports {rst_n presetn}]
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
