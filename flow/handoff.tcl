# Hand-off views of one level from its final database: its loaded nets, or the constraints of one mode and corner
source [file join [file dirname [info script]] common.tcl]

set database $::env(HANDOFF_DATABASE)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
set step $::env(HANDOFF_STEP)

# The hand-off ships the sign-off's own parasitics, and this step lists the
# nets that they must cover: every net of the database with a load.
if {$step eq "nets"} {
  read_db $database
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach term [$net getITerms] {
      incr loads [$term isInputSignal]
    }
    foreach port [$net getBTerms] {
      incr loads [expr {[$port getIoType] eq "OUTPUT"}]
    }
    if {$loads} {
      lappend names [$net getName]
    }
  }
  set out [open $::env(HANDOFF_NETS) w]
  puts $out "design [$block getName]"
  puts $out [join [lsort $names] \n]
  close $out
  puts "handoff: [llength $names] nets with a load of [llength [$block getNets]] in [$block getName]"
  exit
}

if {$step ne "constraints"} {
  error "HANDOFF_STEP must be nets or constraints"
}

# The committed SDC on the final database with this corner's shipped
# parasitics, read after the tree as sign-off reads it
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set committed $::env(HANDOFF_SDC_DIR)/${design}_$mode.sdc
read_technology $corner
read_db $database
read_spef $out_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $committed
set_propagated_clock [all_clocks]

set raw $::env(HANDOFF_WORK)/${design}_${mode}_$corner.raw.sdc
file mkdir [file dirname $raw]
write_sdc -digits 4 $raw

# The budgets count from the register nearest the mean clock arrival, and at
# FF thousands of registers lie within femtoseconds of it, so our timer's pick
# can differ from the sign-off's by half a picosecond of arrival. We take the
# register that the sign-off names for each clock in its timing facts of this
# mode and corner, and time its arrivals here.
set signoff_timing $::env(HANDOFF_SIGNOFF_TIMING)
if {![file isfile $signoff_timing]} {
  error "handoff: no sign-off timing facts $signoff_timing"
}
set signoff_references {}
set ended 0
set in [open $signoff_timing]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "end"} {
    set ended 1
  } elseif {[lindex $fields 0] eq "reference"} {
    if {[llength $fields] != 4 || [dict exists $signoff_references [lindex $fields 1]]} {
      error "handoff: cannot read the reference register in $signoff_timing: $line"
    }
    dict set signoff_references [lindex $fields 1] [lindex $fields 2]
  }
}
close $in
if {!$ended} {
  error "handoff: $signoff_timing has no end line, so it may be cut short"
}

# Reasons for the exceptions: the comment block right above each exception in
# the committed files, the mode's own and those it sources from its folder
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_clock_groups set_clock_sense set_logic_zero set_logic_one set_logic_dc}
set object_pattern {get_(?:ports|pins|cells|nets|clocks)\s+(?:\{([^\}]*)\}|([^\s\]]+))}

proc object_names {command} {
  set names {}
  foreach {whole braced bare} [regexp -all -inline $::object_pattern $command] {
    lappend names {*}$braced {*}$bare
  }
  return $names
}

set sources [list $committed]
set in [open $committed]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*source\s.*\m([\w.]+\.sdc)\]?\s*$} $line -> name]} {
    lappend sources [file join [file dirname $committed] $name]
  }
}
close $in
set reasons {}
foreach file $sources {
  set in [open $file]
  set comment {}
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {[string index $line 0] eq "#"} {
      lappend comment [string trim [string range $line 1 end]]
      continue
    }
    if {$line ne "" && [lindex [split $line] 0] in $exception_commands} {
      lappend reasons [list [lindex [split $line] 0] [object_names $line] $comment]
    }
    set comment {}
  }
  close $in
}

# A port delay against a reference register becomes a plain number against
# the clock edge at the port, on the side of the register's clock arrival that
# makes its check tighter. An input delay is a data arrival, so -max takes the
# late arrival and -min the early one. An output delay counts back from the
# arrival as from a capture clock, so -max takes the early arrival, which
# brings the setup requirement forward, and -min the late one, which pushes
# the hold requirement back. The timer credits clock reconvergence between
# the launch and the reference register, and a plain number gets none.
set references {}
set own_picks {}
set reference_side {input,-max max input,-min min output,-max min output,-min max}

proc reference_arrivals {clock} {
  if {![dict exists $::references $clock]} {
    if {![dict exists $::signoff_references $clock]} {
      error "handoff: $::signoff_timing names no reference register for clock $clock, which has port budgets"
    }
    set name [dict get $::signoff_references $clock]
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1 || [get_full_name $pins] ne $name} {
      error "handoff: the sign-off's reference register for clock $clock, $name, is not in the database"
    }
    dict set ::references $clock [list $name [get_property $pins arrival_max_rise] [get_property $pins arrival_min_rise]]
  }
  return [lrange [dict get $::references $clock] 1 2]
}

# Every delay is rounded outward to a whole picosecond and then moved one
# picosecond further, -max up and -min down, which tightens its check for
# inputs and outputs alike. A set_max_delay bound comes down by the same
# picosecond and a set_min_delay bound goes up. Two timers never agree to the
# last tenth of a picosecond on the same parasitics, and the rounding alone
# gains nothing on a delay that is already whole.
set margin 1

proc plain_delays {command} {
  if {[regexp {^set_(max|min)_delay } $command]} {
    if {![regexp {^(set_(max|min)_delay) (.*) (-?[\d.]+)$} $command -> name kind options bound]} {
      error "no plain form for: $command"
    }
    set bound [expr {$kind eq "max" ? $bound - $::margin : $bound + $::margin}]
    return [list "$name $options [format %.4f $bound]"]
  }
  if {![regexp {^set_(input|output)_delay } $command]} {
    return [list $command]
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) (\[get_ports \{[^\}]*\}\])$} $command \
      -> name direction value options targets]} {
    error "no plain form for: $command"
  }
  set arrival(max) 0.0
  set arrival(min) 0.0
  if {[regexp -- {^(.*) -reference_pin \[get_pins \{([^\}]*)\}\]$} $options -> options pin_name]} {
    if {[regexp -- {-clock_fall|-network_latency_included|-source_latency_included} $options]} {
      error "no plain form for: $command"
    }
    if {![regexp -- {-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} {
      error "no clock for: $command"
    }
    dict set ::own_picks $clock $pin_name
    lassign [reference_arrivals $clock] arrival(max) arrival(min)
  }
  set sides [regexp -all -inline -- {-(?:max|min)\M} $options]
  set lines {}
  foreach side [expr {[llength $sides] ? $sides : {-max -min}}] {
    set offset $arrival([dict get $::reference_side $direction,$side])
    set delay [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
    set delay [expr {$side eq "-max" ? int(ceil($delay)) + $::margin : int(floor($delay)) - $::margin}]
    set words $options
    if {![llength $sides]} {
      append words " $side"
    }
    lappend lines "$name $delay $words $targets"
  }
  return $lines
}

set in [open $raw]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set body {}
foreach command [split $text \n] {
  set command [string trim [regsub -all {\s+} $command " "]]

  # the writer's own banner and library list, and the design name, which a
  # top that holds this level as a block does not share
  if {[regexp {^#+$|^# (generated-by|libraries):|^# Created by write_sdc|^current_design } $command]} {
    continue
  }
  if {[string index $command 0] eq "#"} {
    lappend body "" $command
    continue
  }

  # -from [list [get_ports {a}] [get_ports {b}]] as one port query
  while {[regexp {\[list ((?:\[get_ports \{[^\}]*\}\] ?)+)\]} $command whole items]} {
    set names [lmap {match name} [regexp -all -inline {\{([^\}]*)\}} $items] {set name}]
    set command [string map [list $whole "\[get_ports {[join $names]}\]"] $command]
  }

  set name [lindex [split $command] 0]
  if {$name in $exception_commands} {
    set targets [object_names $command]
    set comment {}
    foreach reason $reasons {
      lassign $reason reason_command patterns lines
      if {$reason_command ne $name} {
        continue
      }
      foreach pattern $patterns {
        if {[llength [lsearch -all -inline -glob $targets $pattern]]} {
          foreach line $lines {
            if {$line ni $comment} {
              lappend comment $line
            }
          }
          break
        }
      }
    }
    if {![llength $comment]} {
      error "no comment above the committed exception behind: $command"
    }
    foreach line $comment {
      lappend body "# $line"
    }
  }
  lappend body {*}[plain_delays $command]
}

# Nothing may be left that needs the sign-off installation or Tcl beyond
# plain SDC, and only ports and clocks are named, so that the same file
# applies to the level's Liberty view as to its netlist.
foreach command $body {
  if {$command eq "" || [string index $command 0] eq "#"} {
    continue
  }
  set bare [regsub -all {\{[^\}]*\}} $command {}]
  if {[regexp {^(source|set|proc|if|foreach|expr) |\$|-reference_pin|\[(expr|list|set|source|at_mean_arrival|mean_clock_arrival)\M|/opt/signoff} $bare]} {
    error "not plain SDC: $command"
  }
  if {[regexp {get_(pins|cells|nets)\M} $bare]} {
    error "names an object inside the level: $command"
  }
}
if {![dict size $references]} {
  error "no port delay with a reference register in $committed"
}

set sdc $out_dir/${design}_${mode}_$corner.sdc
set out [open $sdc w]
puts $out "# $design, $mode mode, $corner corner, for chip integration"
puts $out "#"
puts $out "# Generated by make handoff (flow/handoff.tcl) from [file tail $committed] on the"
puts $out "# [file rootname [file tail $database]] database. The hand-off manifest gives the commit."
puts $out "# Clocks are propagated. Every port delay counts from the clock edge at the"
puts $out "# clock port. An input delay is the committed budget plus the clock arrival"
puts $out "# at the reference register below at this corner, and an output delay is the"
puts $out "# budget less that arrival, because it counts back from it as from a capture"
puts $out "# clock. Each takes the side of the arrival that makes its check tighter, so"
puts $out "# an input takes the late arrival for -max and the early one for -min, and an"
puts $out "# output the early arrival for -max and the late one for -min. The reference"
puts $out "# registers are those that the sign-off took for this mode and corner, and"
puts $out "# their arrivals are timed on the SPEF shipped with this file."
puts $out "# The hand-off has a fixed margin of $margin ps for differences between timers."
puts $out "# Every delay is rounded outward to a whole picosecond and then moved $margin ps"
puts $out "# to its tight side, so -max delays go up and -min delays down, and every"
puts $out "# set_max_delay bound comes down by $margin ps and every set_min_delay bound"
puts $out "# goes up. The margin is there because a read-back of the release 1.0"
puts $out "# databases on the sign-off's parasitics (run 015) came out looser than the"
puts $out "# sign-off by up to 0.56 ps with our timer's own reference registers, and by"
puts $out "# up to 0.08 ps with the sign-off's registers and rounding alone. No other"
puts $out "# margin is added."
dict for {clock reference} $references {
  lassign $reference pin late early
  puts $out "#   $clock: $pin, late [format %.4f $late] ps, early [format %.4f $early] ps"
}
puts $out ""
puts $out "set_units -time ps -capacitance fF"
foreach command $body {
  puts $out $command
}
close $out
dict for {clock reference} $references {
  puts "handoff: $clock counts from the sign-off's [lindex $reference 0] (our timer's own pick: [dict get $own_picks $clock])"
}
puts "handoff: $sdc, [llength $body] lines, [dict size $references] reference registers"
