# Check results of the project's own scripts. A miss that signoff/pending (or CHECK_PENDING) lists under its key
# stays open and is printed, but does not count as a failure.

set failures 0
set pending_file signoff/pending
if { [info exists ::env(CHECK_PENDING)] } {
  set pending_file $::env(CHECK_PENDING)
}

proc pending { key } {
  global pending_file
  if { $key == "" || ![file exists $pending_file] } {
    return 0
  }
  set file [open $pending_file]
  set rows [split [read $file] "\n"]
  close $file
  return [expr { [lsearch -regexp $rows "^$key\\s"] >= 0 }]
}

proc check { ok message { key "" } } {
  global failures
  if { $ok } {
    puts "ok    $message"
  } elseif { [pending $key] } {
    puts "OPEN  $message (signoff/pending: $key)"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}
