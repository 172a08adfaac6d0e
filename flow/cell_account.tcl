# Top cells of the final database by the step that made them
source [file join [file dirname [info script]] common.tcl]

set stages {1_floorplan 2_pdn 3_scan_swap 4_place 5_scan_stitch 6_cts 7_route 8_finish 9_eco}
set final_stage [lindex $stages end]

# Each class is {label part name_pattern master_pattern stages}. A cell lands
# in the class whose name and master patterns match it and whose stages hold
# the stage at which it first stands in the databases. The rebuffer names of
# placement and of setup repair are told apart by that stage alone.
set classes {
  {repeater flops}               synthesis {^g_rep\\?\[}                             .            1_floorplan
  {counters}                     synthesis {^u_counters\.}                           .            1_floorplan
  {AXI4-Lite slave and registers} synthesis {^u_(axil_slave|regs)\.}                 .            1_floorplan
  {configuration stage}          synthesis {^cfg_}                                   .            1_floorplan
  {idle controllers}             synthesis {^g_idle\\?\[\d\\?\]\.u_idle_ctrl\.[^.]+$} .           1_floorplan
  {reset synchronizers}          synthesis {^u_(core|axil)_rst_sync\.}               .            1_floorplan
  {reset registers}              synthesis {^(tile|spine|axil_local)_rst_n}          .            1_floorplan
  {unnamed inverters}            synthesis {^_\d+_$}                                 {^INV}       1_floorplan
  {unnamed gates}                synthesis {^_\d+_$}                                 {^(?!INV|TIE)} 1_floorplan
  {unnamed ties}                 synthesis {^_\d+_$}                                 {^TIE}       1_floorplan
  {root clock gates}             clock     {^g_idle\\?\[\d\\?\]\.u_idle_ctrl\.u_clock_gate\.} {^ICG} 1_floorplan
  {scan lockup latches}          scan      {^scan_lockup_\d+$}                       {^DLL}       5_scan_stitch
  {scan_en tree}                 scan      {^scan_en_buffer_\d+_\d+$}                {^BUF}       5_scan_stitch
  {placement buffers}            placement {^rebuffer\d+$}                           .            {4_place 5_scan_stitch}
  {input port buffers}           ports     {^input\d+$}                              .            {6_cts 7_route 9_eco}
  {output port buffers}          ports     {^output\d+$}                             .            {6_cts 7_route 9_eco}
  {slew and load buffers}        design    {^load_slew\d+$}                          .            {6_cts 7_route 9_eco}
  {long-wire buffers}            design    {^max_length\d+$}                         .            {6_cts 7_route 9_eco}
  {capacitance buffers}          design    {^max_cap\d+$}                            .            {6_cts 7_route 9_eco}
  {tie copies}                   design    {^g_tile\\?\[\d\\?\]\.u_tile_\d+$}        {^TIE}       {6_cts 7_route 9_eco}
  {setup buffers}                setup     {^rebuffer\d+$}                           .            {6_cts 7_route 9_eco}
  {rebuilt logic}                setup     {^remap\d+$}                              .            {6_cts 7_route 9_eco}
  {hold buffers}                 hold      {^hold\d+$}                               .            {6_cts 7_route 9_eco}
  {clock tree buffers}           clock     {^clkbuf_}                                {^BUF}       6_cts
  {clk trunk buffers}            clock     {^clk_trunk_(start|end)\d+$}              {^BUF}       6_cts
  {axil_clk delay buffers}       clock     {^axil_clk_delay\d+$}                     {^BUF}       6_cts
  {ready gate delay cells}       hold      {^ready_delay\d+$}                        {^HB}        6_cts
  {enable register clocks}       clock     {^enable_clock\d+$}                       {^BUF}       6_cts
  {enable register clock delays} clock     {^enable_clock_delay\d+$}                 {^BUF}       6_cts
  {tiles}                        block     {^g_tile\\?\[\d\\?\]\.u_tile$}            {^xbar_tile$} 1_floorplan
  {taps and endcaps}             physical  {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_}        {^TAPCELL}   1_floorplan
  {fillers}                      physical  {^FILLER_}                                {^FILLER}    {8_finish 9_eco}
}

# masters of every stage, by instance name
foreach stage $stages {
  set file $results_dir/$stage.odb
  if {![file exists $file]} {
    error "cell account: no $file"
  }
  read_db $file
  set masters($stage) [dict create]
  foreach inst [[block] getInsts] {
    dict set masters($stage) [$inst getName] [[$inst getMaster] getName]
  }
  if {$stage ne $final_stage} {
    ord::clear
  }
}
if {[dict size $masters($final_stage)] == 0} {
  error "cell account: $final_stage holds no instance"
}

# A name counts from the earliest stage after which it never left the
# databases, since repair takes out buffers and may give a new one that name.
proc first_stage {name} {
  global stages masters
  set first [lindex $stages end]
  for {set i [expr {[llength $stages] - 2}]} {$i >= 0} {incr i -1} {
    if {![dict exists $masters([lindex $stages $i]) $name]} {
      break
    }
    set first [lindex $stages $i]
  }
  return $first
}

proc threshold {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> tag]} {
    return $tag
  }
  return -
}

# classes of the final cells
set unmatched {}
set ambiguous {}
set class_of [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set first [first_stage $name]
  set found {}
  foreach {label part name_pattern master_pattern allowed} $classes {
    if {[regexp -- $name_pattern $name] && [regexp -- $master_pattern $master_name] && $first in $allowed} {
      lappend found $label
    }
  }
  if {[llength $found] == 0} {
    lappend unmatched "$name ($master_name, first in $first)"
    continue
  }
  if {[llength $found] > 1} {
    lappend ambiguous "$name ([join $found {, }])"
    continue
  }
  set label [lindex $found 0]
  dict set class_of $name $label

  # The scan swap rebuilds each flop under its own name, so masters are
  # compared with those after it.
  set reference $first
  if {[dict exists $masters(3_scan_swap) $name]} {
    set reference 3_scan_swap
  }
  set resized [expr {[dict get $masters($reference) $name] ne $master_name}]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set vt [threshold $master_name]
  dict incr count $label
  dict incr stage_count $label,$first
  dict incr resized_count $label $resized
  dict incr slvt_count $label [expr {$vt eq "SL"}]
  dict incr lvt_count $label [expr {$vt eq "L"}]
  set area_sum($label) [expr {[info exists area_sum($label)] ? $area_sum($label) + $area : $area}]
  set counted($label) [is_logic_cell $master]
}
if {[llength $unmatched] > 0} {
  error "cell account: [llength $unmatched] instances match no class: [lrange $unmatched 0 9]"
}
if {[llength $ambiguous] > 0} {
  error "cell account: [llength $ambiguous] instances match several classes: [lrange $ambiguous 0 9]"
}

# No cell may stand without a load.
set load_free [lmap inst [load_free_cells] {string cat [$inst getName] " " [[$inst getMaster] getName]}]
if {[llength $load_free] > 0} {
  error "cell account: [llength $load_free] cells drive no load: [join [lrange $load_free 0 9] {, }]"
}

# class table
set report_file $reports_dir/cell_account.txt
set out [open $report_file.new w]
puts $out "Cells of $design in $final_stage, by class"
puts $out ""
puts $out [format "%-10s %-30s %6s %9s %6s %6s %6s %7s  %s" part class cells area_um2 LVT SLVT slvt% resized \
  "first stage (cells)"]
set total_cells 0
set total_area 0.0
set total_slvt 0
foreach {label part name_pattern master_pattern allowed} $classes {
  if {![dict exists $count $label]} {
    continue
  }
  set cells [dict get $count $label]
  set slvt [dict get $slvt_count $label]
  set firsts {}
  foreach stage $stages {
    if {[dict exists $stage_count $label,$stage]} {
      lappend firsts "$stage [dict get $stage_count $label,$stage]"
    }
  }
  set mark [expr {$counted($label) ? "" : " *"}]
  puts $out [format "%-10s %-30s %6d %9.1f %6d %6d %6.1f %7d  %s%s" $part $label $cells $area_sum($label) \
    [dict get $lvt_count $label] $slvt [expr {100.0 * $slvt / $cells}] [dict get $resized_count $label] \
    [join $firsts {, }] $mark]
  if {$counted($label)} {
    incr total_cells $cells
    set total_area [expr {$total_area + $area_sum($label)}]
    incr total_slvt $slvt
  }
}
puts $out [format "%-10s %-30s %6d %9.1f %6s %6d %6.1f" all cells $total_cells $total_area "" $total_slvt \
  [expr {100.0 * $total_slvt / $total_cells}]]
puts $out ""
puts $out "Classes marked * are not cells in the stage metrics: tiles, taps, endcaps and fillers."
puts $out "Resized cells have another master than after the scan swap, or than where they first stand."

# The totals must agree with the stage's own metrics.
set logic_cells 0
foreach inst [[block] getInsts] {
  if {[is_logic_cell [$inst getMaster]]} {
    incr logic_cells
  }
}
if {$logic_cells != $total_cells} {
  error "cell account: classes hold $total_cells cells, the database $logic_cells"
}
set metrics_file $reports_dir/$final_stage.metrics
if {[file exists $metrics_file]} {
  set in [open $metrics_file]
  regexp -line {^cells (\d+)$} [read $in] -> metrics_cells
  close $in
  if {![info exists metrics_cells] || $metrics_cells != $total_cells} {
    error "cell account: $metrics_file does not give $total_cells cells"
  }
}

# Hold buffers by path. A chain of hold buffers is followed back through
# added buffers to the first other driver, and on through them to the loads.
set added_buffers {{placement buffers} {slew and load buffers} {long-wire buffers} {capacitance buffers} {setup buffers} {hold buffers}}

proc class_label {inst} {
  global class_of
  set name [$inst getName]
  return [expr {[dict exists $class_of $name] ? [dict get $class_of $name] : ""}]
}

proc is_added_buffer {inst} {
  global added_buffers
  return [expr {[class_label $inst] in $added_buffers}]
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {\[\d+\]$} $pin {} pin
    return "tile $pin"
  }
  set label [class_label $inst]
  if {$label in {{input port buffers} {output port buffers}}} {
    return port
  }
  if {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
    return "$label [expr {$pin eq "SI" ? "SI" : $pin eq "D" ? "D" : $pin}]"
  }
  return logic
}

proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    if {![is_added_buffer $inst]} {
      return [pin_kind $driver]
    }
  }
}

proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$inst findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
      lappend sinks port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_added_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend sinks [pin_kind $iterm]
      }
    }
  }
  return [lsort -unique $sinks]
}

proc path_group {source sinks} {
  set scan [llength [lsearch -all -glob $sinks {* SI}]]
  set flops [llength [lsearch -all -glob $sinks {* D}]]
  set tiles [llength [lsearch -all -glob $sinks {tile *}]]
  if {$scan > 0 && $scan + [llength [lsearch -all -exact $sinks logic]] == [llength $sinks]} {
    return "scan links into SI"
  }
  if {$source eq "port" && $tiles == [llength $sinks]} {
    return "input ports to tile pins"
  }
  if {[string match {tile *} $source] && $sinks eq "port"} {
    return "tile pins to output ports"
  }
  if {[string match {tile *} $source] && $flops == [llength $sinks]} {
    return "tile pins to top flops"
  }
  if {$flops == [llength $sinks]} {
    return "top logic to top flops"
  }
  return other
}

set paths [dict create]
set groups [dict create]
foreach inst [[block] getInsts] {
  if {[class_label $inst] eq "hold buffers"} {
    set source [chain_source $inst]
    set sinks [chain_sinks $inst]
    set group [path_group $source $sinks]
    dict incr groups $group
    dict incr paths "$group|$source -> [join $sinks {, }]"
  }
}
puts $out ""
puts $out "Hold buffers by path, from the first driver that is not an added buffer to the loads"
foreach {group cells} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts $out [format "%6d  %s" $cells $group]
  foreach {path path_cells} [lsort -stride 2 -index 1 -integer -decreasing $paths] {
    lassign [split $path |] path_group detail
    if {$path_group eq $group} {
      puts $out [format "%14d  %s" $path_cells $detail]
    }
  }
}

# port buffers that hold repair made into delay cells
set delay_ports 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $class_of $name] && [dict get $class_of $name] eq "input port buffers"
      && [string match HB* [[$inst getMaster] getName]]} {
    incr delay_ports
  }
}
puts $out ""
puts $out "Input port buffers resized to hold delay cells: $delay_ports"
close $out
file rename -force $report_file.new $report_file
puts "cell account: $total_cells cells in [dict size $count] classes, $report_file"
