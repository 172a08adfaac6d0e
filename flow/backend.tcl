# Settings by stage from the clock tree to the final files, tile and top
source [file join [file dirname [info script]] common.tcl]

# Every session from the tree on times setup at SS and hold at FF together.
set timing_corners {SS FF}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20
set min_clock_layer M4

# The top's clk trunk runs from a buffer beside the port to one at the spine
# midpoint. axil_clk gets delay buffers at its port until its mean arrival is
# within half of clock_match of clk's.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_port_gap 3.0
set delay_buffer BUFx4_ASAP7_75t_L
set clock_match 20

# The 73 flops behind each entry clock gate are spread over most of the tile,
# because the egress select takes one bit of every entry together. Leaves of
# 24 sinks over up to 40 um keep the 64 gated subtrees to a few buffers each.
# Their slew aim of 50 ps at SS stays under the 60 ps that sign-off allows at
# TT.
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_slew 50

# Hold is repaired to 10 ps at FF, on top of the 5% derates in the SDC, so
# that extraction at sign-off and the few ps that flat timing loses inside
# a block leave it met. Most of the misses are scan links between flops of
# different gated subtrees, and the kit's HB delay cells mend those with
# fewer cells than buffers, so hold repair alone may use them.
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# further options of hold repair, and of setup repair at global route,
# from a level's repair hook
set hold_options {}
set route_setup_options {}
set eco_setup_options {}
set setup_margin 10

# The top's worst paths are the counters' carry chains, which are logic with
# short wires. Release 1.0 improved them by sizing every cell at global
# route, which disturbed the routes. The top now aims further in the repair
# behind the clock tree, before any route stands.
set tree_setup_margin $setup_margin
if {$design eq "xbar_top"} {
  set tree_setup_margin [flow_setting TOP_TREE_SETUP_MARGIN 70]
}

# The tile's worst path at sign-off, from a credit input on the south edge
# to the ingress counters, keeps only what the 10 ps aim leaves (+47.6 ps in
# trial 019td). Its ECO repair on extracted wires aims 65 ps, 5 ps above what
# release 1.1 reached at sign-off, because the hold repair behind it adds
# delay to some of these paths (+53.1 ps at an aim of 55, trial 019te).
set eco_setup_margin $setup_margin
if {$design eq "xbar_tile"} {
  set eco_setup_margin [flow_setting TILE_ECO_SETUP_MARGIN 65]
}

# The top's tree stage may end well short of its aim, as in trial 022d,
# where the counters' carry chains stood at +33 ps after routing with most
# of their cells at the smallest size. Its ECO repair on extracted wires
# then aims for the tree stage's margin (+68.7 ps at 70 in trial 022e).
if {$design eq "xbar_top"} {
  set eco_setup_margin [flow_setting TOP_ECO_SETUP_MARGIN $tree_setup_margin]
}

# routing
set route_adjustment 0.25

# A gap takes the filler of its neighbours' threshold voltage, so each
# flavour's fillers are given.
set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set extraction_rules $platform_dir/rcx_patterns.rules
set merge_script [file join [file dirname [info script]] merge_gds.py]

# Port budgets by corner. The SDC counts them from the register nearest the
# mean clock arrival, which sign-off, one corner a session, picks at each
# corner. With SS and FF in one session, at_mean_arrival picks one register
# for both, and the flow then read port paths 8 to 20 ps away from the
# sign-off's slack (runs 021 and 022). So in a session of both corners, a -max
# budget counts from the register nearest the mean at SS, and a -min budget
# from the one nearest the mean at FF, each picked as at_mean_arrival picks.
set budget_corners {max SS min FF}
array set corner_references {}
proc corner_reference {clock corner} {
  global corner_references
  if {![info exists corner_references($clock,$corner)]} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $corner]} {
      error "no clock arrival of $clock at $corner for the port budgets"
    }
    set pins [dict get $sinks $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    set corner_references($clock,$corner) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    puts "port budgets of $clock at $corner count from [get_full_name $corner_references($clock,$corner)]"
  }
  return $corner_references($clock,$corner)
}
proc budget_by_corner {command arguments} {
  global budget_corners
  set reference [lsearch -exact $arguments -reference_pin]
  set clock [lsearch -exact $arguments -clock]
  set sides [lmap side {max min} {expr {"-$side" in $arguments ? $side : [continue]}}]
  if {$reference >= 0 && $clock >= 0 && [llength $sides] == 1 && [llength [sta::scenes]] > 1} {
    set corner [dict get $budget_corners [lindex $sides 0]]
    lset arguments [expr {$reference + 1}] [corner_reference [lindex $arguments [expr {$clock + 1}]] $corner]
  }
  uplevel 2 [list sdc_$command {*}$arguments]
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} "budget_by_corner $command \$args"
}
rename read_sdc sdc_read_sdc
proc read_sdc {args} {
  global corner_references
  array unset corner_references
  uplevel 1 [list sdc_read_sdc {*}$args]
}

# The libraries of every corner in timing_corners, the stage's database and
# the SDC. Once the tree is built, the SDC's port budgets follow it.
proc load_corners {stage {tree_built 1}} {
  global results_dir tech_lef timing_corners
  set ::clock_tree_built $tree_built
  define_corners {*}$timing_corners
  read_lef $tech_lef
  foreach lef [cell_lef_files] {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
  foreach corner $timing_corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::env(BLOCK_LIBS_$corner)]} {
      foreach lib $::env(BLOCK_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $results_dir/$stage.odb
  set_wire_values
  set ::clock_tree_built 0
  read_sdc $::env(SDC)

  # Behind the tree, at_mean_arrival picks the budgets' registers by their
  # clock arrival, which counts the wires only once they are estimated, so
  # the SDC is read again then. Sign-off reads its parasitics first as well.
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
  }
}

# Design repair with scan_en free. The func SDC holds it at 0, so timing
# gives its tree no slews, and the sign-off, which checks slew in both modes,
# read up to 332 ps on its leaves in the spine against the 320 ps limit.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Sign-off wants a buffer between every port and the logic behind it, and a
# setup repair may take out a port's buffer. Each port whose net meets
# anything but one buffer or inverter gets a buffer again, named as the
# first ones were.
proc buffer_bare_ports {} {
  set added 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 0 || ([llength $cells] == 1 && [regexp {^(BUF|HB|INV)} [[[lindex $cells 0] getMaster] getName]])} {
      continue
    }
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $kind -net_name $kind
    incr added
  }
  return $added
}

proc repair_hold {} {
  global hold_cells hold_margin dont_use_cells hold_options
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 {*}$hold_options
  set_dont_use $dont_use_cells
}

# The router's checker on the wires as they stand; the count of its markers
proc routing_violations {stage} {
  global reports_dir
  set report $reports_dir/${stage}_drc.rpt
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "the router's check wrote no $report"
  }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# Worst slack of one corner and side, from the timer's own summary
proc corner_slack {corner side} {
  with_output_to_variable text {report_checks -scenes $corner -path_delay $side -format slack_only}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $side slack at $corner"
  }
  return $worst
}

# Paths, limits and skew of a stage on the parasitics already loaded, and
# the figures for the run table
proc report_corners {stage} {
  global reports_dir timing_corners
  set report $reports_dir/${stage}_timing.rpt
  set out [open $report w]
  close $out
  foreach corner $timing_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
      -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
  }
  report_tns -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  check_setup -verbose >> $report
  set figures {}
  foreach corner $timing_corners {
    lappend figures setup_$corner [corner_slack $corner max] hold_$corner [corner_slack $corner min]
  }
  set wns [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  return [concat [list wns $wns tns $tns hold $hold] $figures]
}

# Final files of a stage: database and DEF, the netlist without fillers, and
# the GDS with the kit's cell layouts (and the blocks', from env(BLOCK_GDS))
proc write_final_files {stage} {
  global results_dir platform_dir tech_lef filler_cells merge_script
  save_stage $stage

  # Fillers have no Liberty view, so write_verilog can't leave them out by
  # name. They come out for the netlist and go back in the same gaps.
  remove_fillers
  write_verilog $results_dir/$stage.v
  filler_placement $filler_cells

  set layouts [glob $platform_dir/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]
  set lefs [concat [list $tech_lef] [cell_lef_files]]
  set blocks {}
  if {[info exists ::env(BLOCK_GDS)]} {
    set blocks [lmap file $::env(BLOCK_GDS) {file normalize $file}]
    set lefs [concat $lefs [lmap file $::env(BLOCK_LEFS) {file normalize $file}]]
  }
  puts [exec klayout -zz -rd def_in=$results_dir/$stage.def -rd gds_out=$results_dir/$stage.gds \
    -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=$lefs -rd layouts=$layouts -rd blocks=$blocks \
    -r $merge_script 2>@1]
  if {![file exists $results_dir/$stage.gds]} {
    error "no GDS written for $stage"
  }
}
