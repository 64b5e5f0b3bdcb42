set out [open $env(FLAT_REPORT) w]
source [file join [file dirname [info script]] load.tcl]

# HOLD PADDING
# Each converter input's worst setup path in the mode at hand, with the delay of the hold cells
# that the repair put on it. Setup would gain that delay if the padding were not there.
proc padding_on {path_end} {
  set cells 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance ne "" && [string match hold* [get_full_name $instance]] \
        && [get_property $pin direction] eq "output" && $previous ne ""} {
      incr cells
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  list $cells $delay
}

puts $out "port cells_on_path padding_ns setup_slack_ns slack_without_padding_ns cone_hold_cells endpoint"
foreach port [get_ports {cv_ref_i* cv_ref_q* cv_ref_valid cv_rx_i* cv_rx_q* cv_rx_valid}] {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "no setup path from [get_full_name $port]" }
  set end [lindex $ends 0]
  lassign [padding_on $end] cells delay
  set slack [get_property $end slack]
  set cone [get_fanout -from $port -only_cells]
  set held [llength [lsearch -all -glob [lmap cell $cone { get_full_name $cell }] hold*]]
  puts $out [format "%s %d %.3f %.3f %.3f %d %s" [get_full_name $port] $cells $delay $slack \
    [expr {$slack + $delay}] $held [get_full_name [get_property $end endpoint]]]
}
puts $out "end"
close $out
