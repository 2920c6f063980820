# pending rows of the project, keys without a colon, as a dict of key and reason
proc pending_rows {path} {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set row [lindex [regexp -inline {^\S+} $line] 0]
    if {$row ne "" && [string first : $row] < 0} {
      dict set rows $row [string trim [string range $line [string length $row] end]]
    }
  }
  close $file
  return $rows
}
