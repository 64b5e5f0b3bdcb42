# APB
# Inputs and outputs each take half the period of the clock that the APB domain runs on.
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]

set_input_delay -clock $apb_clock -max [expr {0.5 * $period($apb_clock)}] $apb_inputs
set_input_delay -clock $apb_clock -min 0.0 $apb_inputs

set_output_delay -clock $apb_clock -max [expr {0.5 * $period($apb_clock)}] $apb_outputs
set_output_delay -clock $apb_clock -min 0.0 $apb_outputs
