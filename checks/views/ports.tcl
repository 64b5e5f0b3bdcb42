# PORT TIMING
# Worst setup and hold slack of every converter, APB and scan port, with the launching and the
# capturing clock. An input reports the paths that start at it, an output the paths that end
# at it.
set checked_ports {cv_* paddr* psel penable pwrite pwdata* prdata* pready pslverr irq scan_in* scan_out* scan_en}

proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} { return "none" }
  set end [lindex $ends 0]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  if {$launch eq "" || $capture eq ""} { return "none" }
  format "%.4f %s %s" [get_property $end slack] [get_name $launch] [get_name $capture]
}

proc write_port_report {path kind mode corner parasitics} {
  set out [open $path w]
  puts $out "views $kind mode $mode corner $corner"
  puts $out "parasitics $parasitics"
  set ports [get_ports $::checked_ports]
  if {![llength $ports]} { error "views: none of the checked ports is in the design" }
  foreach port $ports {
    set direction [get_property $port direction]
    set name [get_full_name $port]
    puts $out "port $name $direction max [port_slack $port $direction max]"
    puts $out "port $name $direction min [port_slack $port $direction min]"
  }
  puts $out "end"
  close $out
}

# PORT TRACE
# The paths that set a port's setup and hold figures, with loads and slews, for tracing a
# difference between the two sessions.
proc write_port_trace {path ports} {
  set out [open $path w]
  foreach name $ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} { error "views: no port $name to trace" }
    set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      puts $out "=== $name $side"
      with_output_to_variable text {
        report_checks $end $port -path_delay $side -format full_clock_expanded \
          -fields {cap slew input_pins} -digits 4
      }
      puts $out $text
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net ne ""} {
      with_output_to_variable text { report_net -digits 4 $net }
      puts $out $text
    }
  }
  close $out
}
