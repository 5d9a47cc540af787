# Verdict lines of the checks

set failures 0

proc verdict {name passed detail} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts "[expr {$failures ? {FAIL} : {PASS}}]: $failures checks failed"
  exit [expr {$failures ? 1 : 0}]
}

# Environment variables that must name readable files; a missing one ends the run
proc input_files {names} {
  set files {}
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      verdict inputs 0 "$name names no readable file"
      finish
    }
    dict set files $name $::env($name)
  }
  return $files
}
