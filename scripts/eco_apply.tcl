source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SPMM_ROOT)/flow/eco_route.tcl
load_design [file join .. $::env(ECO_BASE) 6_final.odb] [file join .. $::env(ECO_BASE) 6_final.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A metal-only change: the patch, mapped onto the base revision's spare cells
# by scripts/eco_spares.py, only rewires pins. No instance is added, moved,
# resized, removed or swapped, and the fill stays where it is.
set instances_before [llength [$block getInsts]]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

set ::eco_touched [dict create]
set ::eco_used 0
set ::eco_retired 0

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "eco: no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 974 "eco: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

# Moves one pin to a net. dont_touch on the instance or on the old net (a
# spare's tie net) is lifted for the change and set again after it.
proc eco_pin {inst iterm net} {
  set old [$iterm getNet]
  set inst_lock [$inst isDoNotTouch]
  set old_lock [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  set new_lock [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$old_lock} { $old setDoNotTouch 0 }
  if {$new_lock} { $net setDoNotTouch 0 }
  eco_touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    eco_touch $net
  }
  if {$old_lock} { $old setDoNotTouch 1 }
  if {$new_lock} { $net setDoNotTouch 1 }
  $inst setDoNotTouch $inst_lock
}

# a spare takes the pins of one mapped gate or flop
proc eco_use {inst_name pins} {
  set inst [eco_find_inst $inst_name]
  if {![string match spare_* [$inst getName]]} {
    utl::error FLW 983 "eco: $inst_name is not a spare"
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 984 "eco: $inst_name has no pin $pin"
    }
    eco_pin $inst $iterm [eco_find_net $net_name]
  }
  incr ::eco_used
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  eco_pin $inst [$inst findITerm $pin] [eco_find_net $net_name]
}

proc eco_disconnect {inst_name pin} {
  set inst [eco_find_inst $inst_name]
  eco_pin $inst [$inst findITerm $pin] NULL
}

# a cell that the patch removes stays in place: every signal pin leaves its
# net, and the inputs go to a spare tie net
proc eco_retire {inst_name tie_name} {
  set inst [eco_find_inst $inst_name]
  set tie [eco_find_net $tie_name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      eco_pin $inst $iterm $tie
    } else {
      eco_pin $inst $iterm NULL
    }
  }
  incr ::eco_retired
}

source $::env(ECO_COMMANDS)
utl::info FLW 976 "eco: $::eco_used spares used, $::eco_retired cells retired"

# nothing added, moved, turned or resized
if {[llength [$block getInsts]] != $instances_before} {
  utl::error FLW 985 "eco: [llength [$block getInsts]] instances after the patch, $instances_before before"
}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $places_before [$inst getName]]} {
    utl::error FLW 986 "eco: [$inst getName] changed from [dict get $places_before [$inst getName]] to $now"
  }
}

# every changed net with loads has exactly one driver
dict for {name -} $::eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$loads > 0 && $drivers != 1} {
    utl::error FLW 987 "eco: net $name has $drivers drivers for $loads loads"
  }
}

# the scan chains are the base's: a used spare flop keeps its place in its chain
file copy -force $::env(ECO_BASE_CHAINS) $::env(ECO_CHAINS)

# load and slew of the changed nets with placement estimates
estimate_parasitics -placement
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [sta::redirect_string_end]
dict for {name -} $::eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[string first [[$iterm getInst] getName] $violations] >= 0} {
      utl::warn FLW 981 "eco: [[$iterm getInst] getName] on the changed net $name is named among the limit violations"
    }
  }
}

# timing with placement estimates, before the route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# wires of every net whose pins changed are routed again
set released [eco_route_release [concat [dict keys $::eco_touched] [eco_route_extra]]]
utl::info FLW 982 "eco: [dict size $::eco_touched] nets touched, $released wires removed"
eco_route_finish $::env(REPORTS_DIR)/6_eco_drc.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $::env(RESULTS_DIR) .. $::env(ECO_BASE) 6_final.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file join $::env(RESULTS_DIR) .. $::env(ECO_BASE) 6_final.sdc] $::env(RESULTS_DIR)/5_route.sdc
