set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out [open $env(FLAT_REPORT) w]

source [file join [file dirname [info script]] load.tcl]

# READS
# Each SRAM's worst setup path from its clock pin, which is the read: clock to data out, wire,
# and the capturing register's setup. The capture RAMs' reads are the ones that the speed grade
# leaves least room for.
set rams [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"]
if {![llength $rams]} { error "no SRAM instance found" }
foreach ram $rams {
  set name [get_full_name $ram]
  set clocks [get_pins -quiet $name/*_CLK]
  if {![llength $clocks]} { error "$name has no clock pin" }
  set paths [find_timing_paths -from $clocks -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out "$name [get_property $ram ref_name] none"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s %s %.4f %s" $name [get_property $ram ref_name] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
