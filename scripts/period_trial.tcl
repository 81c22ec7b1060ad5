# ----------------------------------------------------------------------------
# period_trial.tcl : worst slack of a layout by path group
# ----------------------------------------------------------------------------
# The tools take no script arguments, so every setting arrives as an
# environment variable named TRIAL_<KEY>. One session times setup or hold
# at the corner of the libraries that it is given.

proc setting {key {default "\x00"}} {
  set variable TRIAL_$key
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  if {$default eq "\x00"} {
    error "setting $variable is not given"
  }
  return $default
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

set top    [setting TOP]
set check  [setting CHECK]
set report [setting REPORT]
set listed [setting ENDPOINTS 200]
if {$check ni {setup hold}} {
  error "TRIAL_CHECK must be setup or hold, not $check"
}
set side [dict get {setup max hold min} $check]
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting THREADS 4]
}

# ============================================================================
# Path groups
# ============================================================================

# An endpoint joins the first group that its worst path matches, by
# patterns on the startpoint, on any pin of the path and on the endpoint.
# Names inside a block carry its instance (u_tile3/).
set group_patterns {
  feeder     {}                  {(^|/)fd_}     {}
  results    {}                  {(^|/)res_}    {}
  fitter     {^fit}              {}             {}
  {sram in}  {}                  {}             {u_macro/}
  {sram out} {u_macro/}          {}             {}
  sort       {}                  {(^|/)u_sort}  {}
  broadcast  {(^|/)u_broadcast}  {}             {(^|/)u_match}
}

# The worst path of an endpoint can hide that of a group, so each group is
# also searched for by itself. The patterns name ports, pins or cells, at
# the top or one block down.
set group_searches {
  feeder     {{-through fd_*} {-to fd_*}}
  results    {{-through res_*} {-to res_*}}
  fitter     {{-from fit*}}
  {sram in}  {{-to *.u_macro}}
  {sram out} {{-from *.u_macro}}
  sort       {{-from u_sort.*} {-to u_sort.*}}
  broadcast  {{-from u_broadcast.* -to u_match.*}}
}
set search_paths 2000

# Paths outside every group go by the blocks at their ends
proc block_of {name} {
  if {![string match */* $name]} {
    regsub {\[.*$} $name {} port
    return "port $port"
  }
  set instance [file dirname $name]
  regsub {^[^/]+/} $instance {} instance
  foreach part [split $instance .] {
    if {[string match u_* $part]} {
      return $part
    }
  }
  return glue
}

proc group_of {start pins end} {
  foreach {name from through to} $::group_patterns {
    if {$from ne "" && ![regexp $from $start]} {
      continue
    }
    if {$to ne "" && ![regexp $to $end]} {
      continue
    }
    if {$through ne "" && [lsearch -regexp $pins $through] < 0} {
      continue
    }
    return $name
  }
  return "[block_of $start] -> [block_of $end]"
}

# Paths begin and end at leaf pins and ports, so -from and -to take no
# block pin.
proc objects {option pattern} {
  set found {}
  foreach name [list $pattern */$pattern] {
    if {![string match */* $name]} {
      lappend found {*}[get_ports -quiet $name]
    }
    foreach pin [get_pins -quiet $name] {
      if {$option eq "-through" || ![$pin is_hierarchical]} {
        lappend found $pin
      }
    }
    lappend found {*}[get_cells -quiet $name]
  }
  return $found
}

# ============================================================================
# Design
# ============================================================================

foreach lib [setting LIBS] {
  read_liberty [input_file $lib]
}
if {[info commands read_lef] ne ""} {
  foreach lef [setting LEFS none] {
    if {$lef ne "none"} {
      read_lef [input_file $lef]
    }
  }
}
foreach netlist [setting NETLISTS] {
  read_verilog [input_file $netlist]
}

# A timer that keeps a layout database keeps a block's boundary only with
# -hier, and read_spef -path needs it.
set block_spefs [setting BLOCK_SPEFS none]
if {$block_spefs eq "none"} {
  set block_spefs {}
}
if {[llength $block_spefs] && [info commands ::ord::get_db] ne ""} {
  link_design -hier $top
} else {
  link_design $top
}

# ============================================================================
# Parasitics
# ============================================================================

set spef [setting SPEF none]
if {$spef ne "none"} {
  read_spef [input_file $spef]
}
foreach {instance file} $block_spefs {
  read_spef -path $instance [input_file $file]
}

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {(\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unparsed annotation report: [string range [string trim $annotation] 0 80]"
}

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc [input_file [setting SDC]]
set_propagated_clock [all_clocks]
set period [sta::time_sta_ui [[lindex [all_clocks] 0] period]]

# ============================================================================
# Path facts
# ============================================================================

proc ps {time} {
  format %.1f [sta::time_sta_ui $time]
}

# Asking a pin for its arrival can free the path ends of the last search,
# so an end is read out whole before any pin is asked. Where a timer gives
# no points or pessimism on an end, the full report still holds them.
proc path_facts {end} {
  set facts [dict create start [get_property $end startpoint] finish [$end pin] \
               slack [sta::time_sta_ui [$end slack]] capture [ps [$end target_clk_delay]] \
               margin [ps [$end margin]] points {}]
  if {![catch {$end crpr} crpr]} {
    dict set facts crpr [ps $crpr]
  }
  if {![catch {$end points} points]} {
    dict set facts points [lmap point $points { list [$point pin] [sta::time_sta_ui [$point arrival]] }]
  }
  return $facts
}

# A path lists leaf pins only, so the block ports that it crosses are read
# from the nets on both sides of each wire between two scopes.
proc path_pins {end} {
  set names {}
  set previous ""
  foreach pin [[$end path] pins] {
    set scope [expr {[$pin is_top_level_port] ? "" : [get_full_name [[$pin instance] parent]]}]
    if {$previous ne "" && $scope ne [lindex $previous 1]} {
      lappend names {*}[block_ports [lindex $previous 0]] {*}[block_ports $pin]
    }
    lappend names [get_full_name $pin]
    set previous [list $pin $scope]
  }
  return $names
}

proc block_ports {pin} {
  set net [$pin net]
  if {$net in {"" NULL}} {
    return {}
  }
  set ports {}
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    lappend ports [get_full_name [[$terms next] pin]]
  }
  $terms finish
  return $ports
}

# Launch clock at a register or macro
proc launch_clock {start} {
  if {[$start is_top_level_port]} {
    return port
  }
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      return [format %.1f [get_property $pin arrival_${::side}_rise]]
    }
  }
  return none
}

# Clocks, check, three slowest cells and wire
proc contributors {facts} {
  set launch [launch_clock [dict get $facts start]]
  set words [list "launch $launch" "capture [dict get $facts capture]"]
  if {[dict exists $facts crpr]} {
    lappend words "crpr [dict get $facts crpr]"
  }
  lappend words "$::check [dict get $facts margin]"
  if {[llength [dict get $facts points]] == 0} {
    return [join $words ", "]
  }

  set cells {}
  set wire 0.0
  set previous [expr {[string is double -strict $launch] ? $launch : ""}]
  foreach point [dict get $facts points] {
    lassign $point pin arrival
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "input"} {
        set wire [expr {$wire + $delay}]
      } else {
        set instance [$pin instance]
        lappend cells [list $delay [get_property $instance ref_name] [get_full_name $instance]]
      }
    }
    set previous $arrival
  }
  foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 2] {
    lappend words [format "%.1f %s %s" {*}$cell]
  }
  lappend words [format "wire %.1f" $wire] "[llength $cells] cells"
  return [join $words ", "]
}

# ============================================================================
# Endpoints by group
# ============================================================================

set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "no $check path"
}
set worst_slack [sta::time_sta_ui [[lindex $ends 0] slack]]
set endpoints [llength $ends]

set worst {}
set failing {}
set negative {}
set among {}
set total 0.0
set index 0
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set group [group_of [get_full_name [get_property $end startpoint]] [path_pins $end] [get_full_name [$end pin]]]
  if {![dict exists $worst $group]} {
    dict set worst $group [path_facts $end]
  }
  if {$slack < 0} {
    dict incr failing $group
    dict set negative $group [expr {[dict exists $negative $group] ? [dict get $negative $group] + $slack : $slack}]
    set total [expr {$total + $slack}]
  }
  if {$index < $listed} {
    dict incr among $group
  }
  incr index
}

# ============================================================================
# Worst path of each named group
# ============================================================================

set searched {}
foreach {group searches} $group_searches {
  foreach search $searches {
    set options {}
    set empty 0
    foreach {option pattern} $search {
      set found [objects $option $pattern]
      if {[llength $found] == 0} {
        set empty 1
      }
      lappend options $option $found
    }
    if {$empty || [catch {find_timing_paths -path_delay $side -sort_by_slack {*}$options \
                            -group_path_count $search_paths -endpoint_path_count 1} found]} {
      continue
    }
    foreach end $found {
      if {[$end is_unconstrained]
          || [group_of [get_full_name [get_property $end startpoint]] [path_pins $end] [get_full_name [$end pin]]] ne $group} {
        continue
      }
      if {![dict exists $searched $group] || [sta::time_sta_ui [$end slack]] < [dict get $searched $group slack]} {
        dict set searched $group [path_facts $end]
      }
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report w]
proc say {line} {
  puts $line
  puts $::channel $line
}

proc count {table group} {
  expr {[dict exists $table $group] ? [dict get $table $group] : 0}
}

set failed [tcl::mathop::+ 0 {*}[dict values $failing]]
say [format "TRIAL %s %s period %.1f worst %.1f tns %.1f failing %d of %d endpoints, %d drivers unannotated" \
       $top $check $period $worst_slack $total $failed $endpoints $unannotated]

# Named groups, then the others that fail or stand among the listed endpoints
set rows {}
foreach {group searches} $group_searches {
  if {[dict exists $searched $group]} {
    lappend rows $group [dict get $searched $group]
  } elseif {[dict exists $worst $group]} {
    lappend rows $group [dict get $worst $group]
  }
}
foreach {group facts} $worst {
  if {![dict exists $group_searches $group] && ([count $among $group] > 0 || [count $failing $group] > 0)} {
    lappend rows $group $facts
  }
}

say [format "  %-28s %-5s %9s %6s %10s %7s  %s" group check "worst ps" failing "tns ps" "in $listed" "startpoint -> endpoint"]
foreach {group facts} $rows {
  say [format "  %-28s %-5s %9.1f %6d %10.1f %7d  %s -> %s" $group $check [dict get $facts slack] \
         [count $failing $group] [count $negative $group] [count $among $group] \
         [get_full_name [dict get $facts start]] [get_full_name [dict get $facts finish]]]
}
foreach {group facts} $rows {
  say "  $group: [contributors $facts]"
}
close $channel

# Worst path of each group in full
foreach {group facts} $rows {
  report_checks -path_delay $side -from [dict get $facts start] -to [dict get $facts finish] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
