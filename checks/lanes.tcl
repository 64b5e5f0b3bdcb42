# Names of the top's lane instances. The lanes are the top's hierarchical instances, since a
# hierarchical link may give each copy of the lane's module a name of its own. Every instance
# whose name matches the pattern must be one of them, every one of them must match, and there
# must be count of them.
proc lane_instances {pattern count} {
  set lanes [lsort [lmap cell [get_cells -quiet -filter "is_hierarchical==1" *] { get_full_name $cell }]]
  set named {}
  foreach cell [get_cells -quiet *] {
    set name [get_full_name $cell]
    if {[regexp "^(?:$pattern)\$" $name]} { lappend named $name }
  }
  set named [lsort $named]
  if {$named ne $lanes} {
    error "lanes: the hierarchical instances ([join $lanes]) are not the instances named by $pattern ([join $named])"
  }
  if {[llength $lanes] != $count} {
    error "lanes: [llength $lanes] lane instances ([join $lanes]), the product has $count"
  }
  puts "lanes: [join $lanes]"
  return $lanes
}
