# keys of the open list, each the first word of a line (LEVEL_NAME)
proc pending_keys {path} {
  set keys {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} { lappend keys $key }
  }
  close $file
  return $keys
}

# The checks' verdict on each item: a failed item is open, not failed, where the open list
# names its key, LEVEL_NAME. open_list starts the counts that the check's last line gives.
proc open_list {level path} {
  set ::level $level
  set ::pending [pending_keys $path]
  set ::passed 0
  set ::listed 0
  set ::failed 0
}

proc judge {name ok detail} {
  set key "$::level\_$name"
  if {$ok} {
    incr ::passed
    puts "pass $name: $detail"
  } elseif {$key in $::pending} {
    incr ::listed
    puts "open $name: $detail (listed as $key)"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc counts {} {
  puts "$::passed passed, $::listed open, $::failed failed"
  if {$::failed > 0} { exit 1 }
}
