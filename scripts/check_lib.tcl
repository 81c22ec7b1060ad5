# ----------------------------------------------------------------------------
# check_lib.tcl : settings and result line of the project checks
# ----------------------------------------------------------------------------
# The tools take no script arguments, so every setting arrives as an
# environment variable named CHECK_<KEY>.

namespace eval check {
  variable name  "unnamed"
  variable limit "none"
}

proc check::setting {key {default "\x00"}} {
  set variable "CHECK_[string toupper $key]"
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  if {$default eq "\x00"} {
    error "setting $variable is not given"
  }
  return $default
}

proc check::input_file {key} {
  set path [check::setting $key]
  if {![file isfile $path]} {
    error "missing input $path"
  }
  if {[file size $path] == 0} {
    error "empty input $path"
  }
  return $path
}

proc check::input_files {key} {
  set paths {}
  foreach path [check::setting $key] {
    if {![file isfile $path]} {
      error "missing input $path"
    }
    lappend paths $path
  }
  if {[llength $paths] == 0} {
    error "no files in CHECK_[string toupper $key]"
  }
  return $paths
}

proc check::note {text} {
  puts "  $text"
}

# Result line
proc check::finish {pass figure} {
  variable name
  variable limit
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  puts "CHECK $name $verdict $figure $limit"
  flush stdout
  exit [expr {$pass ? 0 : 1}]
}

# Wraps a check body, so that an error ends as FAIL with no figure
proc check::run {check_name check_limit body} {
  variable name $check_name
  variable limit $check_limit
  if {[catch {uplevel 1 $body} message options]} {
    if {[dict get $options -code] == 1} {
      puts "  cannot run: $message"
      puts "CHECK $name FAIL none $limit"
      flush stdout
      exit 2
    }
  }
  puts "  cannot run: no verdict reached"
  puts "CHECK $name FAIL none $limit"
  exit 2
}

# Starts a check that is written as plain commands after this call. The
# calling script is sourced once more under check::run, so that an error
# ends as FAIL with no figure, and in that second pass this call returns at
# once. Commands before it therefore run twice and must print nothing.
proc check::begin {check_name check_limit} {
  variable name $check_name
  variable limit $check_limit
  variable started
  if {[info exists started]} {
    return
  }
  set started 1
  uplevel #0 [list check::run $check_name $check_limit [list source [info script]]]
}
