# RESETS
# rst_n and presetn are asynchronous and reach only reset synchronizers, which also take their
# asynchronous assertion. The release is bounded to one clk_a period and its hold is not timed.
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
