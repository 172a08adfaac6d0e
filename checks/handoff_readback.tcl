# Read-back of one level's hand-off views in one mode and corner, as chip integration reads them
source [file join [file dirname [info script]] .. flow common.tcl]

set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_READ_SDC)
set failures {}

# Every message of a read is echoed, and one that names an object the design
# lacks, or an error, fails the read-back.
proc read_checked {command args} {
  with_output_to_variable text {$command {*}$args}
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp -nocase {not found|matches nothing|does nothing|^\[?error} $line]} {
      lappend ::failures "$command [file tail [lindex $args end]]: $line"
    }
  }
}

# Kit cells from the platform, the top's tiles from their hand-off LEF and
# Liberty (env(BLOCK_LEFS), env(BLOCK_LIBS_<corner>)), and nothing of the
# layout or sign-off folders
read_checked read_technology $corner
read_checked read_verilog $views/$design.v
read_checked link_design $design
read_checked read_spef $views/${design}_$corner.spef
read_checked read_sdc $sdc

# every port and clock that the SDC names
set in [open $sdc]
set text [read $in]
close $in
foreach {match kind names} [regexp -all -inline {\[get_(ports|clocks) \{([^\}]*)\}\]} $text] {
  foreach name $names {
    if {![llength [get_$kind -quiet $name]]} {
      lappend failures "sdc: no $kind $name"
    }
  }
}

# Paths and annotation for the log, and the figures. The timer's notes on
# the tiles' models come with this first timing, outside the gap check below.
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
report_parasitic_annotation
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach {side slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || $slack < 0} {
    lappend failures "$side slack $slack ps"
  }
}

# Gaps in the constraints: unconstrained endpoints, ports without delays,
# unclocked registers, loops. The timer prints nothing where there is none,
# so every line fails.
with_output_to_variable gaps {check_setup -verbose}
puts $gaps
foreach line [split $gaps \n] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# Worst slack of each port group, on paths from its inputs or to its
# outputs. Every port but the clocks must be in exactly one group.
set table [open $::env(HANDOFF_GROUPS)]
set rows [split [read $table] \n]
close $table
set members [dict create]
set group_lines {}
foreach row $rows {
  if {[string trim $row] eq "" || [string index $row 0] eq "#"} {
    continue
  }
  if {[llength [split $row \t]] != 4} {
    lappend failures "port groups: cannot read the line: $row"
    continue
  }
  lassign [split $row \t] level group direction patterns
  if {$level ne $design} {
    continue
  }
  if {$direction ni {input output}} {
    lappend failures "port groups: $group has direction $direction"
    continue
  }
  set ports [get_ports -quiet $patterns -filter "direction == $direction"]
  if {![llength $ports]} {
    lappend failures "port groups: $group matches no $direction port"
    continue
  }
  foreach port $ports {
    dict lappend members [get_full_name $port] $group
  }
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst [dict create]
  foreach {side check} {max setup min hold} {
    puts "Port group $group, $check, paths $option its ports"
    report_checks -path_delay $side $option $ports -digits 1
    foreach end [find_timing_paths -path_delay $side $option $ports -group_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
    }
  }
  set slacks {}
  foreach check {setup hold} {
    if {[dict exists $worst $check]} {
      lappend slacks [format %.2f [dict get $worst $check]]
    } else {
      lappend slacks none
    }
  }
  lappend group_lines [join [list $design $mode $corner $group $direction [llength $ports] {*}$slacks] \t]
}
if {![llength $group_lines]} {
  lappend failures "port groups: none for $design"
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $members $name]} {
    lappend failures "port groups: $name is in no group"
  } elseif {[llength [dict get $members $name]] > 1} {
    lappend failures "port groups: $name is in [join [dict get $members $name] { and }]"
  }
}
set out [open $::env(HANDOFF_GROUP_FIGURES) w]
foreach line $group_lines {
  puts $out $line
}
close $out

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures [format "%s\t%s\t%s\t%.1f\t%.1f" $design $mode $corner $setup $hold]
close $figures
puts "handoff read-back $design $mode $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {[llength $failures]} {
  foreach failure $failures {
    puts "handoff read-back FAIL: $failure"
  }
  exit 1
}
