# ENDPOINT CLASSES
# Endpoints are grouped by name with every bit and lane index taken out and the register's cell suffix
# dropped, so u_lane[2].u_lane.e1_data[17]$_DFFE_PP0P_/D counts in u_lane[*].u_lane.e1_data[*]/D. The
# worst path of each class below a slack limit is kept, with the number of endpoints in the class.
proc endpoint_class {pin_name} {
  regsub -all {\$[^/]*} $pin_name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Returns a list of {class worst_slack endpoint_count startpoint endpoint} sorted by slack, with names, not
# path objects, since the timer frees those at its next search. The corner argument is
# passed to the timer where the session holds several corners, and left empty where it holds one.
proc endpoint_class_slacks {delay corner limit} {
  set options [list -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
  if {$corner ne ""} {
    lappend options -corner $corner
  }
  set classes [dict create]
  foreach path [find_timing_paths {*}$options] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set class [endpoint_class $endpoint]
    set slack [get_property $path slack]
    set ends [list [get_full_name [get_property $path startpoint]] $endpoint]
    if {![dict exists $classes $class]} {
      dict set classes $class [list $slack 1 {*}$ends]
    } else {
      lassign [dict get $classes $class] worst count worst_start worst_end
      incr count
      if {$slack < $worst} {
        set worst $slack
        lassign $ends worst_start worst_end
      }
      dict set classes $class [list $worst $count $worst_start $worst_end]
    }
  }
  set rows {}
  dict for {class entry} $classes {
    lappend rows [list $class {*}$entry]
  }
  lsort -real -index 1 $rows
}

# Writes the classes to a report, one line each, and the worst path of each class stage by stage
proc report_endpoint_classes {file delay corner limit {paths 1}} {
  set rows [endpoint_class_slacks $delay $corner $limit]
  set out [open $file w]
  puts $out [format "# %s paths below %+.3f ns by endpoint class%s" [expr {$delay eq "max" ? "setup" : "hold"}] \
    $limit [expr {$corner eq "" ? "" : " at $corner"}]]
  puts $out [format "%-72s %9s %6s  %s" class worst count startpoint]
  foreach row $rows {
    lassign $row class slack count startpoint
    puts $out [format "%-72s %+9.3f %6d  %s" $class $slack $count $startpoint]
  }
  close $out
  if {$paths} {
    file delete $file.paths
    foreach row $rows {
      lassign $row class slack count startpoint endpoint
      set options [list -path_delay $delay -from $startpoint -to $endpoint -fields {slew cap fanout} -digits 3]
      if {$corner ne ""} {
        lappend options -corner $corner
      }
      tee -quiet -append -file $file.paths [list report_checks {*}$options]
    }
  }
  return $rows
}
