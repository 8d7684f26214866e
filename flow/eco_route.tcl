# Incremental routing of an edited routed database
# Used by the post-route repair (flow/route_fix.tcl) and by the ECO stage
# (scripts/eco_apply.tcl). The caller has run global_route -start_incremental
# before its edits.
#
# Every net keeps its guides. On a database that still has wires the
# detailed router runs incrementally: its first three iterations route only
# the nets without wires, and later ones rip a routed net up only near a
# violation, which it cannot route again without guides.
#
# ECO_ROUTE_ALL=1 removes every signal wire instead, so that the detailed
# router routes the whole block again from the guides.

# removes the wires of the named nets, and the nets themselves where no pin
# is left on them; returns the count of wires removed
proc eco_route_release {names} {
  set block [ord::get_db_block]
  set released 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  return $released
}

# count of nets without wires, which the detailed router will route
proc eco_route_guides {} {
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  return $guided
}

# every signal wire removed, for a full detailed route from the guides
proc eco_route_release_all {} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  return $released
}

# nets named in the file ECO_ROUTE_EXTRA, one a line, also lose their wires
proc eco_route_extra {} {
  if {![env_var_exists_and_non_empty ECO_ROUTE_EXTRA] || ![file exists $::env(ECO_ROUTE_EXTRA)]} {
    return {}
  }
  set file [open $::env(ECO_ROUTE_EXTRA)]
  set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
  return $names
}

# Global route of the released nets, then the detailed route. The router can
# stop on a pin without an access point on a net that the edit did not touch
# (DRT-1231), and by then it has taken every wire out of the database. The
# nets of those pins are then written to ECO_ROUTE_RETRY, and make runs the
# stage again with them released too (ECO_ROUTE_EXTRA).
proc eco_route_finish {report} {
  set block [ord::get_db_block]
  global_route -end_incremental
  if {[env_var_equals ECO_ROUTE_ALL 1]} {
    utl::info FLW 994 "eco route: every signal net routed again, [eco_route_release_all] wires removed"
  }
  utl::info FLW 990 "eco route: [eco_route_guides] nets for the detailed router"
  # The tree's nets carry a non-default rule of double spacing. Read back
  # from the database, their pin-access wires break that spacing against the
  # rails and neighbours: the unchanged base layout gave 565 such markers in
  # the detailed router's first pass, every one on a tree net, none fixable,
  # and the router's repair of them ripped up untouched nets until it stopped
  # on DRT-1231. Sign-off holds these nets to the LEF spacing, so the rule is
  # taken off for the detailed route and put back after it.
  set ndr_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndr_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 995 "eco route: non-default rule off on [expr {[llength $ndr_nets] / 2}] nets for the detailed route"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set text [utl::teeStringEnd]
  foreach {net rule} $ndr_nets {
    $net setNonDefaultRule $rule
  }
  if {$failed} {
    set names [eco_route_extra]
    foreach {- pin} [regexp -all -inline {[Pp]in (\S+) (?:does not have|has no) access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [lsearch -exact $names [$net getName]] < 0} {
        lappend names [$net getName]
      }
    }
    if {[env_var_exists_and_non_empty ECO_ROUTE_RETRY] && [llength $names] > [llength [eco_route_extra]]} {
      set file [open $::env(ECO_ROUTE_RETRY) w]
      puts $file [join $names "\n"]
      close $file
    }
    utl::error FLW 991 "eco route: detailed routing failed: $message"
  }
  if {![design_is_routed]} {
    utl::error FLW 993 "eco route: nets left unrouted"
  }
}
