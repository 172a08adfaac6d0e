# Layout settings by stage, shared by the tile and the top

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set site_name asap7sc7p5t
set row_height 0.27

# A setting that a trial may take from the environment. Its default is the
# design, and a trial's record names the values it was run with.
proc flow_setting {name default} {
  if {[info exists ::env($name)]} {
    puts "setting: $name = $::env($name), in place of $default"
    return $::env($name)
  }
  return $default
}

# run
set design $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
set_thread_count $::env(THREADS)

# floorplan
set utilization(xbar_tile) 0.52
set utilization_tolerance 0.04
set aspect(xbar_tile) 1.5
set core_margin 0.54
set die_margin(xbar_top) 4.32
set tile_halo 1.08

# Channels take no logic but where legalization needs room, so they are
# kept narrow. Their rows, 3 um wide inside the tile halos, hold taps and
# fillers. The spine is sized for its east-west wires at this share of the
# M4 and M6 tracks: at half the tracks its global route overflowed.
set channel_width(xbar_top) 5.184
set spine_track_use(xbar_top) 0.4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set channel_row_min_width 2
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}
set min_routing_layer M2
set max_routing_layer(xbar_tile) M6
set max_routing_layer(xbar_top) M7
set max_supply_layer(xbar_tile) M6
set max_supply_layer(xbar_top) M9

# power grid
set rail_width 0.018
set m3_strap_width 0.09
set m3_strap_spacing 0.072
set m5_strap_width 0.12
set m5_strap_offset 0.3
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.16
set m7_strap_pitch 10.8
# M8 and M9 carry nothing but supply, so they take what their rules allow:
# M8 its largest width (2.0 um) with the spacing that width needs between
# the pair and to the next pair, and M9 a pair every quarter bump pitch, one
# under each bump column and three between.
set m8_strap_width 2.0
set m8_strap_spacing 1.0
set m8_strap_pitch 6.0
# The spine's rails reach M7 through a stack every spine_stack_pitch along
# each M7 strap, and through an M3 strap in between (0: a stack on every
# rail). The pitch is derived in the specification, section Power grid. The
# stacks stand at the same heights under every strap: a stagger from strap
# to strap left no gcell row free of them and overflowed far more.
set spine_stack_pitch [flow_setting SPINE_STACK_PITCH 5.4]
set spine_edge_zone [flow_setting SPINE_EDGE_ZONE 2.7]
set spine_stack_stagger [flow_setting SPINE_STACK_STAGGER 0]
set spine_strap_keepout [flow_setting SPINE_STRAP_KEEPOUT 1]
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set bump_pitch 50.0

# placement, and the groups that its report follows: in the tile the E0
# registers of each source (80 flit bits a source), the crosspoint buffers,
# arbiter, select and skid, and ingress; in the top the idle controllers,
# repeaters, counters and AXI4-Lite side
set placement_groups(xbar_tile) {
  e0_%d {^e0_flit\\?\[(\d+)\\?\]} 80
  xp_%d {^g_xp\\?\[(\d)\\?\]\.} 1
  arbiter {^u_arbiter\.()} 1
  egress {^u_egress\.()} 1
  ingress {^u_ingress\.()} 1
}
set placement_groups(xbar_top) {
  idle_%d {^g_idle\\?\[(\d)\\?\]\.} 1
  repeater_%d {^g_rep\\?\[(\d)\\?\]\.} 1
  counters {^u_counters\.()} 1
  axil {^u_(axil_slave|regs)\.()} 1
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set place_density 0.60

# Tile band keep-outs for global placement, tops in um from the die's bottom
# edge (0 leaves one out). The band routes east-west on M2 and M4 alone, and
# its lowest rows carry the wires from the source-ordered pins to the E0
# registers. Flops kept off the M5 straps leave M2 free in the gcell columns
# whose M4 the strap stacks take.
set band_port_rows_top [flow_setting BAND_PORT_ROWS_TOP 3.0]
set band_strap_keepout_top [flow_setting BAND_STRAP_KEEPOUT_TOP 11.4]
set band_strap_keepout_margin 0.1

# The spine's cells share its tracks with the east-west wires that cross it.
# Its density is derived in the specification, section Power grid.
set spine_place_density [flow_setting SPINE_PLACE_DENSITY 0.60]

# scan
set scan_chains(xbar_tile) 4
set scan_chains(xbar_top) 32
set scan_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_buffer_cell BUFx4_ASAP7_75t_R
set scan_buffer_fanout 24

proc liberty_files {corner} {
  global lib_dir vt_tags
  set files {}
  foreach tag $vt_tags {
    set vt ${tag}VT
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  return $files
}

proc cell_lef_files {} {
  global platform_dir vt_tags
  set files {}
  foreach tag $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

# Blocks placed in this level (the top's tiles) come as an abstract LEF and
# one Liberty view per corner, named by env(BLOCK_LEFS) and env(BLOCK_LIBS_<corner>).
proc read_technology {{corner SS}} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [cell_lef_files] {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    foreach lib $::env(BLOCK_LIBS_$corner) {
      read_liberty $lib
    }
  }
}

proc set_wire_values {} {
  global platform_dir dont_use_cells
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc load_stage {stage} {
  global results_dir
  read_technology SS
  read_db $results_dir/$stage.odb
  read_sdc $::env(SDC)
  set_wire_values
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc is_logic_cell {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}

# Cell area of the netlist without taps and fill, in um2
proc cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Timing summary at the end of a stage
proc report_stage_timing {stage} {
  global reports_dir
  estimate_parasitics -placement
  set report $reports_dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report
  set out [open $report a]
  puts $out "\nWorst register to register paths"
  close $out
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  return [list wns $wns tns $tns hold $hold]
}

# Figures that the run table takes, one "name value" line each
proc write_metrics {stage figures} {
  global reports_dir
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set die [[block] getDieArea]
  set cells 0
  set taps 0
  set blocks 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_logic_cell $master]} {
      incr cells
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } elseif {[$master isBlock]} {
      incr blocks
    }
  }
  set area [cell_area]
  set out [open $reports_dir/$stage.metrics w]
  puts $out "die_um [format %.3f [microns [$die dx]]] [format %.3f [microns [$die dy]]]"
  puts $out "core_um [format %.3f [microns [$core dx]]] [format %.3f [microns [$core dy]]]"
  puts $out "cells $cells"
  puts $out "taps $taps"
  puts $out "blocks $blocks"
  puts $out "area_um2 [format %.1f $area]"
  puts $out "utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]"
  foreach {name value} $figures {
    puts $out "$name $value"
  }
  close $out
}

# Where each group of cells landed: count, mean and 10 to 90 percent spread
# in x and y. Groups are {label pattern divisor} on instance names; a label
# with %d takes the captured number over the divisor.
proc report_placement_groups {stage groups} {
  global reports_dir
  set places [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    foreach {label pattern divisor} $groups {
      if {[regexp $pattern $name -> number]} {
        if {[string first %d $label] >= 0} {
          set label [format $label [expr {$number / $divisor}]]
        }
        set box [$inst getBBox]
        dict lappend places $label [list [microns [$box xMin]] [microns [$box yMin]]]
        break
      }
    }
  }
  set out [open $reports_dir/${stage}_groups.txt w]
  puts $out [format "%-14s %6s %8s %8s %17s %17s" group cells x y x_10_90 y_10_90]
  foreach label [lsort -dictionary [dict keys $places]] {
    set points [dict get $places $label]
    set count [llength $points]
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set low [expr {int(0.1 * ($count - 1))}]
    set high [expr {int(0.9 * ($count - 1))}]
    puts $out [format "%-14s %6d %8.2f %8.2f %8.2f-%-8.2f %8.2f-%-8.2f" $label $count \
      [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
      [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
  }
  close $out
}

# Cells none of whose outputs reach a load (an input pin or a port). Taps,
# endcaps and fillers have no signal output and are left out by their type;
# any other cell without one is listed too, since nothing should stand there.
proc load_free_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
        break
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set loaded 1
          break
        }
      }
      if {$loaded} {
        break
      }
    }
    if {!$loaded} {
      lappend found $inst
    }
  }
  return $found
}

# Removal until none is left, since a driver whose only load goes becomes
# load-free in turn. Nets left with no pin go too.
proc remove_load_free_cells {} {
  set removed {}
  while {[llength [set cells [load_free_cells]]] > 0} {
    foreach inst $cells {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
      foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $removed
}
