# the frozen outline: die, core, memory places and signal pins
proc outline_read {path} {
  set outline [dict create memory {} pin {}]
  set file [open $path]
  foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    switch -- [lindex $fields 0] {
      die {
        dict set outline die [lrange $fields 1 2]
      }
      core {
        dict set outline core [lrange $fields 1 4]
      }
      memory {
        dict set outline memory [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 5]
      }
      pin {
        dict set outline pin [lindex $fields 1] [lrange $fields 2 7]
      }
      default {
        error "outline: cannot read '$line' in $path"
      }
    }
  }
  close $file
  foreach key {die core} {
    if {![dict exists $outline $key]} {
      error "outline: $path gives no $key"
    }
  }
  return $outline
}
