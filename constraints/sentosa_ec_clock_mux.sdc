# CLOCK MUX
# CLK_SEL comes from the APB domain, and each side of the mux takes it through its own two-stage
# synchronizer. The path to the first stage is bounded to one clk_a period and its hold is not timed.
set_max_delay 9.765625 -ignore_clock_latency -to [get_pins u_clk_mux/u_select_?/stage1*/D]
set_false_path -hold -to [get_pins u_clk_mux/u_select_?/stage1*/D]

# Each side's enable reaches the other side through a two-stage synchronizer, so that one side
# opens only once the other has closed. Bounded like the select.
set_max_delay 9.765625 -ignore_clock_latency -to [get_pins u_clk_mux/u_feedback_?/stage1*/D]
set_false_path -hold -to [get_pins u_clk_mux/u_feedback_?/stage1*/D]

# STATUS
# Both enables are read in STATUS through two-stage synchronizers in the APB domain.
set_max_delay 9.765625 -ignore_clock_latency -to [get_pins {u_sync_clk_a_on/stage1*/D u_sync_clk_b_on/stage1*/D}]
set_false_path -hold -to [get_pins {u_sync_clk_a_on/stage1*/D u_sync_clk_b_on/stage1*/D}]
