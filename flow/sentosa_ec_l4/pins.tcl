# PINS
# As sentosa_ec's, then the APB row moves east of whatever holds the north-west corner.
source $::env(TOP_PINS)

set apb [concat pclk presetn rst_n [bits paddr 12] psel penable pwrite [bits pwdata 32] [bits prdata 32] \
  pready pslverr irq]
place_row $apb Metal2 north [dict get $fp apb_start] 3.84
