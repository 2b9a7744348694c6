set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set problems {}

# Runs a command with its report captured. Every line that it prints, and its error, is a problem.
proc run_clean {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set printed [sta::redirect_string_end]
  foreach line [split $printed \n] {
    if {[string trim $line] ne ""} {
      lappend ::problems "$label: $line"
    }
  }
  if {$failed} {
    lappend ::problems "$label: $error"
  }
}

# LIBRARIES
# The flow's libraries at one corner. The kit's cells carry timing groups on output ports, which the reader
# passes over.
suppress_msg 1212
source [file join [file dirname [info script]] libraries.tcl]
foreach file [liberty_files $platform $corner] {
  read_liberty $file
}

# NETLIST AND PARASITICS
run_clean read_verilog [list read_verilog $::env(CHECK_NETLIST)]
run_clean link_design {link_design eag}
run_clean read_spef [list read_spef $::env(CHECK_SPEF)]

# CONSTRAINTS
# The SDC must stand alone, so a source or include of another file is refused while it is read.
rename source source_outside
rename include include_outside
proc source {args} { error "sources [lindex $args end]" }
proc include {args} { error "includes [lindex $args end]" }
run_clean read_sdc [list read_sdc $::env(CHECK_SDC)]
rename source {}
rename include {}
rename source_outside source
rename include_outside include

# ANNOTATION
# A driver without parasitics is a problem where its net has a load, an output port included. Unread inputs
# and unused adder outputs have none, and the extraction leaves them out.
proc has_load {pin} {
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts {}
set listed {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
    dict set listed $section {}
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } else {
    lappend problems "report_parasitic_annotation: unparsed line: $line"
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $counts $section] || [llength [dict get $listed $section]] != [dict get $counts $section]} {
    lappend problems "report_parasitic_annotation: no complete list of $section drivers"
  }
}
set unloaded 0
foreach name [dict get $listed unannotated] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend problems "report_parasitic_annotation: no pin $name"
  } elseif {[has_load $pin]} {
    lappend problems "parasitics: the loaded net of $name has none"
  } else {
    incr unloaded
  }
}
foreach name [dict get $listed {partially unannotated}] {
  lappend problems "parasitics: the net of $name is partly annotated"
}

# ENDPOINTS
# Every endpoint must be timed against a clock. An endpoint that check_setup lists fails even where a
# set_max_delay bounds its worst path, because that bound alone means an input port without its input delay.
# The two kinds are named apart to help the diagnosis.
# Given the shift SDC written before the clock gates were left open (CHECK_SDC_DIR set to a copy of it), the check
# fails with 13,149 unconstrained endpoints at SS and at FF. Given the release 1.1 shift SDC, it fails on the
# three synchronizer first stages behind rst_n, presetn and bist_enable, which had no input delay there.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
set listed {}
set reported 0
foreach line [split [string trim $setup_report] \n] {
  if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> verb reported]} {
    continue
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {[string trim $line] ne ""} {
    lappend problems "check_setup: unparsed line: $line"
  }
}
if {[llength $listed] != $reported} {
  lappend problems "check_setup: $reported unconstrained endpoints reported, [llength $listed] listed"
}

set endpoints {}
foreach name $listed {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend problems "check_setup: no pin $name"
  } else {
    lappend endpoints $pin
  }
}
set bounded {}
if {[llength $endpoints]} {
  foreach end [find_timing_paths -to $endpoints -path_delay max -group_path_count [llength $endpoints] \
      -endpoint_path_count 1] {
    if {[$end is_path_delay] && [$end target_clk] ne "NULL"} {
      dict set bounded [get_full_name [$end pin]] 1
    }
  }
}
set unconstrained {}
foreach name $listed {
  if {[dict exists $bounded $name]} {
    puts "bounded by set_max_delay only: $name"
  } else {
    puts "unconstrained endpoint: $name"
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  lappend problems "[llength $unconstrained] unconstrained endpoints, first [join [lrange $unconstrained 0 4] {, }]"
}
if {[dict size $bounded]} {
  lappend problems "[dict size $bounded] endpoints bounded by set_max_delay only, first\
    [join [lrange [dict keys $bounded] 0 4] {, }]"
}

# WORST PATHS
if {[info exists ::env(CHECK_PATHS)]} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $::env(CHECK_PATHS)
}

# RESULT
# The figures are printed on a failure too, so that a miss can be compared.
set figures [format "setup %+.1f ps (TNS %.1f), hold %+.1f ps (TNS %.1f), %d unconstrained endpoints and %d bounded by set_max_delay only (%s read alone, %d drivers with no load and no parasitics)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
  [llength $unconstrained] [dict size $bounded] [file tail $::env(CHECK_SDC)] $unloaded]
if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $mode $corner $problem"
  }
  puts [format "FAIL %-5s %s: %s" $mode $corner $figures]
  exit 1
}
puts [format "PASS %-5s %s: %s" $mode $corner $figures]
