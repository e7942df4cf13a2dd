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
