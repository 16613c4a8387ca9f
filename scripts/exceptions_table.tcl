# INPUTS
# EXCEPTIONS_LIST holds one exception a line: its id, a tab, its command as the SDC has it.
set netlist $::env(EXCEPTIONS_NETLIST)
set mode_sdc $::env(EXCEPTIONS_SDC)
set list_file $::env(EXCEPTIONS_LIST)
set top $::env(EXCEPTIONS_TOP)

foreach lib $::env(EXCEPTIONS_LIBERTY) { read_liberty $lib }
read_verilog $netlist
link_design $top
read_sdc $mode_sdc

# ENDPOINTS
# The pins and ports that end a constrained setup, recovery or output path, once each.
proc endpoints {args} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint {*}$args] {
    dict set found [get_full_name [$path_end pin]] 1
  }
  return $found
}
proc dict_union {a b} {
  dict for {key value} $b { dict set a $key 1 }
  return $a
}
proc dict_minus {a b} {
  set rest [dict create]
  dict for {key value} $a {
    if {![dict exists $b $key]} { dict set rest $key 1 }
  }
  return $rest
}

# EXCEPTION ARGUMENTS
# Each command is evaluated as the SDC has it, in the SDC's own scope, with its name pointing
# here, so that its objects are found exactly as read_sdc found them.
namespace eval capture {
  proc set_case_analysis {value objects} {
    set ::captured [list case $value $objects]
  }
  proc set_disable_timing {args} {
    set ::captured [list disable $args]
  }
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} "set ::captured \[list path $command \$args\]"
  }
}
proc capture {text} {
  if {![regexp {^\s*(\w+)(.*)$} $text -> command rest]} { error "exceptions: cannot read '$text'" }
  if {[info commands ::capture::$command] eq ""} { error "exceptions: no count for $command" }
  set ::captured ""
  uplevel #0 "::capture::$command$rest"
  return $::captured
}

# The path arguments of a path exception, and whether it leaves the setup paths it names.
proc path_arguments {command words} {
  set selection {}
  set flags {}
  set values {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        incr i
        lappend selection $word [lindex $words $i]
      }
      -comment {
        incr i
      }
      -setup - -hold - -rise - -fall - -ignore_clock_latency - -reset_path - -start - -end {
        lappend flags $word
      }
      default {
        if {[string match -* $word]} { error "exceptions: $command: option $word not counted" }
        lappend values $word
      }
    }
  }
  if {![llength $selection]} { error "exceptions: $command names no path" }
  set keeps_setup [expr {$command ne "set_false_path" || "-hold" in $flags}]
  return [list $selection $flags $keeps_setup]
}

# COUNTS
# 'timed N' for the mode, 'covered ID N' for each exception, 'union N' for all of them.
set timed [endpoints]
puts "timed [dict size $timed]"
set union [dict create]
set stream [open $list_file]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
foreach line $lines {
  set tab [string first \t $line]
  if {$tab < 0} { error "exceptions: list line without a tab: $line" }
  set id [string range $line 0 [expr {$tab - 1}]]
  set text [string range $line [expr {$tab + 1}] end]
  set captured [capture $text]
  switch -- [lindex $captured 0] {
    case {
      # Paths through the held objects, and checks that only the constant turns off.
      lassign $captured kind value objects
      unset_case_analysis $objects
      set free [endpoints]
      set through [endpoints -through $objects]
      set covered [dict_union $through [dict_minus $free $timed]]
      uplevel #0 $text
    }
    disable {
      lassign $captured kind words
      unset_disable_timing {*}$words
      set covered [dict_minus [endpoints] $timed]
      uplevel #0 $text
    }
    path {
      lassign $captured kind command words
      lassign [path_arguments $command $words] selection flags keeps_setup
      if {$keeps_setup} {
        set covered [endpoints {*}$selection]
      } else {
        unset_path_exceptions {*}[lsearch -all -inline -regexp $flags {^-(setup|hold|rise|fall)$}] {*}$selection
        set covered [endpoints {*}$selection]
        uplevel #0 $text
      }
    }
    default {
      error "exceptions: $id: nothing captured from '$text'"
    }
  }
  puts "covered $id [dict size $covered]"
  set union [dict_union $union $covered]
}
puts "union [dict size $union]"
set check [endpoints]
if {[dict size $check] != [dict size $timed]} {
  error "exceptions: [dict size $check] endpoints timed after the counts, [dict size $timed] before"
}
