set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set parasitics $::env(CLOCK_PARASITICS)

foreach path [concat $::env(CLOCK_LIBERTY) $::env(CLOCK_DATABASE) $::env(CLOCK_SDC)] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}
if {$parasitics ne "placement" && ![file readable $parasitics]} {
  puts "FAIL cannot read $parasitics"
  exit 1
}

# one corner per session
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_DATABASE)

# the port budgets in the SDC measure the tree only once it is marked built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The SDC's port loads are set before the parasitics are read, because a
# load set after read_spef is timed wrongly until the SPEF is read again.
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# clock nets without parasitics
# CTS leaves dummy loads (clkload*) with open outputs, so drivers without a
# net are skipped.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] && [sta::is_clock $pin] && [$pin net] ne "NULL"} {
    incr bare
  }
}
if {$bare} {
  puts "FAIL $bare clock-tree drivers have no parasitics from $parasitics"
  exit 1
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc statistics {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $low $mean $high [expr {$high - $low}]]
}

set lines {}
lappend lines "corner $corner, mode $mode, parasitics $parasitics"
lappend lines "arrival of the active edge at each clock pin, in ps, with the SDC's derates (late and early)"
lappend lines [format "%-8s %-9s %6s | %8s %8s %8s %8s | %8s %8s %8s %8s" \
  clock sinks pins "late min" mean max skew "early min" mean max skew]
set found 0
foreach name {clk reg_clk} {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    puts "FAIL $mode defines no clock $name"
    exit 1
  }
  set late [dict create registers {} macros {}]
  set early [dict create registers {} macros {}]
  set extremes {}
  set unclocked [dict create registers 0 macros 0]
  foreach edge {rise fall} {
    set offset [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -clock_pins -${edge}_clock $name] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set group [expr {$master in $macro_masters ? "macros" : "registers"}]
      set max_arrival [get_property $pin arrival_max_$edge]
      set min_arrival [get_property $pin arrival_min_$edge]
      # OpenSTA disables the ICG's CLK to GCLK arc once case analysis holds SE
      # at 1, so in shift the gated flops get no arrival and are counted apart.
      if {![string is double -strict $max_arrival] || ![string is double -strict $min_arrival]
          || abs($max_arrival) > 1e12 || abs($min_arrival) > 1e12} {
        dict incr unclocked $group
        continue
      }
      dict lappend late $group [expr {$max_arrival - $offset}]
      dict lappend early $group [expr {$min_arrival - $offset}]
      dict lappend extremes $group [list [expr {$max_arrival - $offset}] [get_full_name $pin]]
      incr found
    }
  }
  foreach group {registers macros} {
    set values [dict get $late $group]
    if {[dict get $unclocked $group]} {
      lappend lines [format "%-8s %-9s %6d pins have no arrival of %s and are left out" \
        $name $group [dict get $unclocked $group] $name]
    }
    if {![llength $values]} {
      lappend lines [format "%-8s %-9s %6d |" $name $group 0]
      continue
    }
    lappend lines [format "%-8s %-9s %6d | %8.1f %8.1f %8.1f %8.1f | %8.1f %8.1f %8.1f %8.1f" \
      $name $group [llength $values] {*}[statistics $values] {*}[statistics [dict get $early $group]]]
    set ranked [lsort -real -index 0 [dict get $extremes $group]]
    lappend lines [format "%-8s %-9s earliest %s, latest %s" "" "" \
      [lindex $ranked 0 1] [lindex $ranked end 1]]
  }
}

set report [join $lines \n]
puts $report
if {[info exists ::env(CLOCK_REPORT)]} {
  set handle [open $::env(CLOCK_REPORT) w]
  puts $handle $report
  close $handle
}
if {!$found} {
  puts "FAIL no clock pin reached by clk or reg_clk"
  exit 1
}
