# Verdict lines of the target checks: PASS or FAIL for each item, and a missing input is a failure

set failures 0
set judged 0

proc result {item passed detail} {
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  incr ::judged
  if {!$passed} {
    incr ::failures
  }
}

proc note {item detail} {
  puts [format "%-5s %-22s %s" "NOTE" $item $detail]
}

# Ends the check with its verdict; a failure exits non-zero
proc finish {check} {
  if {$::failures} {
    error "$check: $::failures of $::judged items failed"
  }
  if {$::judged == 0} {
    error "$check: nothing was judged"
  }
  puts "$check: all $::judged items passed"
}

# The file named by an environment variable, or a failure that ends the check
proc input_file {check variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    result input 0 "$variable is not set"
    finish $check
  }
  set path $::env($variable)
  if {![file isfile $path] || ![file readable $path]} {
    result input 0 "$variable: $path is missing or unreadable"
    finish $check
  }
  note input "$variable $path"
  return $path
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
