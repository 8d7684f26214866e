set corner $::env(HANDOFF_CORNER)

# one corner per session
# With several corners loaded, write_timing_model takes the latest
# clock-to-output over all of them, so every view would get the slow figure.
set kit_libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($kit_libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)

# functional mode, clocks through the built tree
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# every driver annotated
# CTS leaves dummy loads (clkload*) whose outputs have no net, so drivers
# without a net are not counted. Nor is a driver whose net has no load and no
# wire: in the ECO revision a spare tie cell whose every input was taken by
# the change keeps its net with the driver alone, and the extractor writes
# nothing for it. Such drivers are counted and printed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set bare {}
set unloaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [$pin net] eq "NULL"} {
    continue
  }
  if {[llength $pin]} {
    set db_net [$block findNet [get_full_name [$pin net]]]
    if {$db_net ne "NULL" && [llength [$db_net getITerms]] == 1
        && [llength [$db_net getBTerms]] == 0 && [$db_net getWire] eq "NULL"} {
      lappend unloaded $name
      continue
    }
  }
  lappend bare $name
}
if {[llength $unloaded]} {
  puts "note: [llength $unloaded] drivers whose net has no load and no wire are not annotated: $unloaded"
}
if {[llength $bare]} {
  puts "FAIL [llength $bare] drivers have no parasitics in $::env(HANDOFF_SPEF), first [lrange $bare 0 4]"
  exit 1
}

# Nothing is timed before the model is written. After a delay calculation
# in the session, the view kept the SDC's 5 fF port loads in its pin
# capacitances and clock-to-output delays (clk 7.97 fF for 2.97 at SS).
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name spmm $::env(HANDOFF_LIBERTY)
puts "wrote $::env(HANDOFF_LIBERTY)"
