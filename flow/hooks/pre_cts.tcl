source [file join [file dirname [info script]] clock_source.tcl]

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops, which costs hundreds of hold buffers. Their clock pins
# are taken off the clock net here and hung on the register tree after it is
# built (post_cts.tcl).
set ::spmm_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "macro [$inst getName] has no clock net"
  }
  set source [spmm_ungated_source $net]
  if {$source eq ""} {
    utl::error FLW 931 "macro [$inst getName] is clocked through a gate"
  }
  lappend ::spmm_macro_clocks [list [$inst getName] $source]
  $iterm disconnect
}
utl::info FLW 932 "[llength $::spmm_macro_clocks] macro clock pins taken off the tree"

# clock wires on M5 and above, whose resistance is a third of the default estimate
set_wire_rc -clock -layer M5
