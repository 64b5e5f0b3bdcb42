# SCAN CHAINS, THEN SPARE CELLS
set hooks [file dirname [info script]]
source $hooks/scan_stitch.tcl
source $hooks/spares.tcl
