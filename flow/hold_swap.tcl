source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_SWAP_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

# the macros' extra hold margin is for the repair before routing only
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    unset_clock_uncertainty -hold [get_pins [$inst getName]/clk]
  }
}
set spef $::env(RESULTS_DIR)/5_4_swap.spef

# extracted parasitics, read into each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "hold swap: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold misses left after routing are mended by moving one flop or gate of
# each short path to a slower threshold voltage. The flavors share one
# footprint and pin layout, so no cell moves and no wire is routed again.
# A slower capture flop also has a shorter hold time on SI and D. Every
# choice is made from the timing before the first swap, since slacks read
# after a swap in the same session were not reliable.
proc hold_swap_slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$name] ne ""} {
        return $name
      }
    }
  }
  return ""
}

# worst setup slack over an instance's pins
proc hold_swap_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal"} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hold_margin 1.0
set flop_reserve 60.0
set gate_reserve 30.0
set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
  -slack_max $hold_margin]
# path ends go stale at the next slack query, so they are read first
set paths {}
foreach end $ends {
  set endpoint [get_property $end endpoint]
  set names [list [get_full_name [get_cells -of_objects $endpoint]]]
  foreach point [lrange [get_property $end points] 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lappend paths [list [get_full_name $endpoint] [get_property $end slack] $names]
}

set swaps [dict create]
set unmended {}
foreach path $paths {
  lassign $path endpoint slack names
  puts "hold swap: $endpoint [format %.1f $slack] ps"
  set chosen ""
  foreach name $names {
    if {[dict exists $swaps $name]} {
      set chosen $name
      break
    }
    # spare cells keep their masters
    if {[string match spare_* $name]} continue
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set slower [hold_swap_slower $master]
    if {$slower eq ""} continue
    set reserve [expr {[regexp {^(SDF|DFF)} $master] ? $flop_reserve : $gate_reserve}]
    if {[hold_swap_setup $inst] < $reserve} continue
    dict set swaps $name $slower
    set chosen $name
    break
  }
  if {$chosen eq ""} {
    lappend unmended $endpoint
  }
}
# The extraction rewrites the routed wires of the session, and a database
# written from it lost shapes in the GDS, so only the list is written here
# and flow/hold_swap_apply.tcl swaps the cells on the routed database.
set list [open $::env(HOLD_SWAP_LIST) w]
dict for {name master} $swaps {
  puts "hold swap: $name to $master"
  puts $list "[list $name $master]"
}
close $list
utl::info FLW 962 "hold swap: [llength $ends] endpoints within $hold_margin ps,\
  [dict size $swaps] cells to swap, [llength $unmended] endpoints without a candidate"
foreach name $unmended {
  puts "hold swap: no candidate for $name"
}
