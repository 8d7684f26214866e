# Spare islands, built after global placement and before the scan chains are
# stitched (post_global_place.tcl).
#
# scripts/spare_plan.py chooses the island centres from the placed cells and
# the floorplan; this script gives each island its cells from flow/spares.json,
# puts them on free sites of the rows nearest the centre, and fixes them
# there (FIRM), so that detailed placement, the tree and repair work around
# them and move none. Gates and tie cells are dont_touch: nothing may size or
# remove them, and their tie nets may not be buffered. Every gate input is
# tied low through the island's tie cells; outputs stay open.
#
# Spare flops are scan flops with D tied, SE on scan_en and CLK on the clk
# port's net, which feeds only ungated sinks before the tree is built: the
# tree builder then gives them an ungated leaf. They are not dont_touch,
# since the tree builder must connect them (ODB-0370) and repair must be able
# to buffer their scan hops (RSZ-3006 on a dont_touch SI). They are the
# largest scan flop, so that repair never sizes one up for a long scan hop;
# the stitch that follows takes them into the chains like any other clk flop.
package require json

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_read_json {path} {
  set handle [open $path]
  set data [json::json2dict [read $handle]]
  close $handle
  return $data
}

set spare_config [spare_read_json $::env(SPMM_ROOT)/flow/spares.json]
set spare_vt [dict get $spare_config vt]
proc spare_master {name} {
  upvar spare_vt vt
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "spares: no master ${name}_ASAP7_75t_$vt"
  }
  return $master
}

# centres of the placed standard cells, for the plan
set cells_file $::env(REPORTS_DIR)/spare_cells.txt
set handle [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  puts $handle [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $handle
set islands_file $::env(REPORTS_DIR)/spare_islands.json
if {[catch {exec python3 $::env(SPMM_ROOT)/scripts/spare_plan.py --floorplan $::env(FLOORPLAN_JSON) \
      --config $::env(SPMM_ROOT)/flow/spares.json --cells $cells_file --out $islands_file} message]} {
  utl::error FLW 1002 "spares: the plan failed: $message"
}
puts $message
set plan [spare_read_json $islands_file]

# rows and the sites that fixed cells take in them
set spare_rows {}
set spare_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_by_y [$box yMin] [llength $spare_rows]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth] $row]
}
set spare_row_base [lindex [lsort -integer [dict keys $spare_by_y]] 0]
set spare_row_height [expr {[lindex $spare_rows 0 3] - [lindex $spare_rows 0 1]}]
# indices of the rows that overlap y0 to y1
proc spare_rows_between {y0 y1} {
  upvar spare_by_y by_y spare_row_base base spare_row_height height
  set found {}
  set k0 [expr {int(floor(($y0 - $base) / double($height)))}]
  set k1 [expr {int(ceil(($y1 - $base) / double($height)))}]
  for {set k $k0} {$k <= $k1} {incr k} {
    set y [expr {$base + $k * $height}]
    if {[dict exists $by_y $y]} {
      lappend found {*}[dict get $by_y $y]
    }
  }
  return $found
}
set spare_taken [dict create]
proc spare_take {x0 y0 x1 y1} {
  upvar spare_rows rows spare_taken taken
  foreach index [uplevel 1 [list spare_rows_between $y0 $y1]] {
    lassign [lindex $rows $index] rx0 ry0 rx1 ry1
    if {$y0 < $ry1 && $y1 > $ry0 && $x0 < $rx1 && $x1 > $rx0} {
      dict lappend taken $index [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
  set box [$inst getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the free site nearest (cx, cy) for a cell of the given width, within
# 'reach' dbu of the centre and inside the island's zone; returns
# {x y orient row} or {}
proc spare_site {cx cy width height reach zone} {
  lassign $zone zx0 zy0 zx1 zy1
  upvar spare_rows rows spare_taken taken
  set best {}
  set best_cost 1e18
  foreach index [uplevel 1 [list spare_rows_between [expr {$cy - $reach}] [expr {$cy + $reach}]]] {
    lassign [lindex $rows $index] rx0 ry0 rx1 ry1 orient site
    if {$ry1 - $ry0 != $height || $ry0 < $zy0 || $ry1 > $zy1} continue
    set dy [expr {abs(($ry0 + $ry1) / 2.0 - $cy)}]
    if {$dy > $reach} continue
    set low [expr {max($rx0, $cx - $reach, $zx0)}]
    set high [expr {min($rx1, $cx + $reach, $zx1)}]
    set busy {}
    if {[dict exists $taken $index]} {
      set busy [lsort -integer -index 0 [dict get $taken $index]]
    }
    # free intervals between the busy ones
    set start $low
    foreach interval [concat $busy [list [list $high $high]]] {
      lassign $interval b0 b1
      set end [expr {min($b0, $high)}]
      if {$end - $start >= $width} {
        set want [expr {$cx - $width / 2.0}]
        set want [expr {min(max($want, $start), $end - $width)}]
        # onto the row's site grid, inside the interval
        set x [expr {$rx0 + int(ceil(($want - $rx0) / double($site))) * $site}]
        if {$x + $width > $end} {
          set x [expr {$rx0 + int(floor(($want - $rx0) / double($site))) * $site}]
        }
        if {$x >= $start && $x + $width <= $end} {
          set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $ry0 $orient $index]
          }
        }
      }
      set start [expr {max($start, $b1)}]
      if {$start >= $high} break
    }
  }
  return $best
}

# nets the flops join
set clock_bterm [$block findBTerm clk]
set scan_enable [$block findNet scan_en]
if {$clock_bterm eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 1003 "spares: no clk port or scan_en net"
}
set clock_net [$clock_bterm getNet]

set tie_master [spare_master [dict get $spare_config tie]]
set flop_name [dict get $spare_config flop]
set tie_inputs [dict get $spare_config tie_inputs]
set cluster_group [$block findGroup eco_cluster]
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "# island kind zone instance master x_um y_um"
set gates 0
set flops 0
set ties 0
set cluster_cells 0
foreach island [dict get $plan islands] {
  set name [dict get $island name]
  set cx [expr {[dict get $island x] * $dbu}]
  set cy [expr {[dict get $island y] * $dbu}]
  set kind [dict get $island kind]
  set zone [lmap value [dict get $island rect] {expr {round($value * $dbu)}}]

  # cells of the island, widest first, then the tie cells for their inputs
  set wanted {}
  set inputs 0
  dict for {cell count} [dict get $island mix] {
    set master [spare_master $cell]
    for {set k 0} {$k < $count} {incr k} {
      lappend wanted [list $master [string tolower $cell]_$k [$master getWidth]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && \
              [$mterm getName] ni {CLK SE SI}} {
          incr inputs
        }
      }
    }
  }
  set tie_count [expr {max(1, int(ceil($inputs / double($tie_inputs))))}]
  for {set k 0} {$k < $tie_count} {incr k} {
    lappend wanted [list $tie_master tielo_$k [$tie_master getWidth]]
  }
  set wanted [lsort -integer -decreasing -index 2 $wanted]

  set island_ties {}
  set island_cells {}
  foreach entry $wanted {
    lassign $entry master suffix width
    set site [spare_site $cx $cy $width [$master getHeight] [expr {8 * $dbu}] $zone]
    if {$site eq {}} {
      utl::error FLW 1004 "spares: no free site for spare_${name}_$suffix within 8 um of\
        ([dict get $island x], [dict get $island y]) in [dict get $island zone]"
    }
    lassign $site x y orient index
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      utl::error FLW 1005 "spares: [$inst getName] landed at ([$box xMin], [$box yMin]), not ($x, $y)"
    }
    $inst setPlacementStatus FIRM
    dict lappend spare_taken $index [list $x [expr {$x + $width}]]
    if {$kind eq "cluster" && $cluster_group ne "NULL"} {
      $cluster_group addInst $inst
      incr cluster_cells
    }
    if {$master eq $tie_master} {
      set net [odb::dbNet_create $block spare_${name}_tie[llength $island_ties]]
      [$inst findITerm L] connect $net
      lappend island_ties $net
      incr ties
    } else {
      lappend island_cells $inst
    }
    puts $report [format "%s %s %s %s %s %.3f %.3f" $name $kind [dict get $island zone] [$inst getName] \
      [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # inputs low, flops on clk and scan_en
  set tie_index 0
  set tied 0
  foreach inst $island_cells {
    set is_flop [string match ${flop_name}_* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      switch -- [$mterm getName] {
        CLK { $iterm connect $clock_net; continue }
        SE { $iterm connect $scan_enable; continue }
        SI { continue }
      }
      $iterm connect [lindex $island_ties [expr {$tied / $tie_inputs}]]
      incr tied
    }
    if {$is_flop} {
      set net [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $net
      incr flops
    } else {
      incr gates
    }
  }
}
close $report

# supplies before dont_touch, which bars any later change of a pin's net
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match ${flop_name}_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 1006 "spares: [llength [dict get $plan islands]] islands, $gates gates, $flops flops, $ties tie cells\
  ($cluster_cells cells in eco_cluster)"
