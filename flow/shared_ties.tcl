# TIED MACRO PINS

# Every tied pin of a macro moves onto one tie cell of its value for that
# macro, the first one met in the macro's pin order, and the other tie cells
# and their nets go. A tie cell that drives anything else stays as it is.
set tie_masters {}
foreach tie_setting {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
  dict set tie_masters [lindex $::env($tie_setting) 0] [lindex $::env($tie_setting) 1]
}

set tied_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tied_macros $inst
  }
}

set removed 0
set shared {}
foreach inst $tied_macros {
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set tie [$driver getInst]
    set tie_master [[$tie getMaster] getName]
    if {![dict exists $tie_masters $tie_master] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    if {![dict exists $kept $tie_master]} {
      dict set kept $tie_master $net
      dict lappend shared [$inst getName] "$tie_master [$net getName]"
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $kept $tie_master]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

dict for {name nets} $shared {
  foreach entry $nets {
    lassign $entry tie_master net_name
    set net [$block findNet $net_name]
    puts [format "Shared tie: %-36s %-22s %3d pins on %s" $name $tie_master \
      [expr {[llength [$net getITerms]] - 1}] $net_name]
  }
}
puts "Shared ties: $removed tie cells and their nets removed"
