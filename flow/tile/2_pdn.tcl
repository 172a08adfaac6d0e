# Tile power grid: M1 and M2 rails, M5 and M6 straps, none of M6 in the band
source [file join [file dirname [info script]] .. common.tcl]

load_stage 1_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# reserved band, from the floorplan's M6 blockage
set band_top 0
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set band_top [expr {max($band_top, [microns [$box yMax]])}]
  }
}
if {$band_top == 0} {
  error "no M6 band blockage in 1_floorplan"
}

# The first M6 strap pair starts above the band, and the M6 straps are the
# tile's supply pins for the top's M7 straps. Each pair starts with VSS, and
# pdngen moves the offset down onto its grid (by 0.144 um here). With one
# spacing of offset the first VSS strap fell into the band's blockage and
# was dropped, which left VSS one strap short next to the E0 registers, so
# the offset carries three spacings.
set core_bottom [microns [[[block] getCoreArea] yMin]]
set m6_offset [expr {$band_top - $core_bottom + 3 * $m6_strap_spacing}]
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Band straps. The E0 registers in the band clock every cycle and the band has
# no M6 of its own, so a second, wider M5 pair sits halfway between the stock
# pairs there. It runs from the bottom of the stock straps up over the first
# two M6 pairs north of the band, which feed it. pdngen draws no strap over
# part of the core, so the straps are drawn here and pdngen adds their vias.
# At line rate the band's foot dropped 0.65% with straps 0.216 um wide, and
# 0.44% at this width.
set m5 [[ord::get_db_tech] findLayer M5]
set band_strap_width 0.36
set strap_bottom ""
set m5_pairs {}
set m6_bottoms {}
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5" && $net_name eq "VDD"} {
        lappend m5_pairs [microns [$box xMin]]
        if {$strap_bottom eq "" || [microns [$box yMin]] < $strap_bottom} {
          set strap_bottom [microns [$box yMin]]
        }
      } elseif {$layer eq "M6"} {
        lappend m6_bottoms [microns [$box yMin]]
      }
    }
  }
}
set m6_bottoms [lsort -real -unique $m6_bottoms]
set strap_top [expr {[lindex $m6_bottoms 3] + $m6_strap_width}]
set die_right [microns [[[block] getDieArea] xMax]]
set strap_pitch [expr {$m5_strap_width + $m5_strap_spacing}]
foreach net_name {VDD VSS} {
  set band_swire($net_name) [odb::dbSWire_create [[block] findNet $net_name] ROUTED]
}
set band_straps 0
foreach vdd_left [lsort -real $m5_pairs] {
  set left [expr {$vdd_left + $m5_strap_pitch / 2}]
  foreach net_name {VDD VSS} {
    set right [expr {$left + $band_strap_width}]
    if {$right > $die_right - $core_margin} {
      break
    }
    odb::dbSBox_create $band_swire($net_name) $m5 [dbu $left] [dbu $strap_bottom] \
      [dbu $right] [dbu $strap_top] STRIPE
    incr band_straps
    set left [expr {$right + 2 * $m5_strap_spacing}]
  }
}
puts [format "pdn: %d band straps on M5, %.3f to %.3f um" $band_straps $strap_bottom $strap_top]

pdngen -reset
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name band -existing
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M6}
pdngen

# every shape of both nets joined
check_power_grid -net VDD -floorplanning -error_file $reports_dir/2_pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $reports_dir/2_pdn_VSS.rpt

save_stage 2_pdn
