source [file join [file dirname [info script]] read_layout.tcl]

# CELLS BY VT

# Taps, fillers and decaps come in every flavour and switch nothing, so only
# the cells of the netlist are counted.
set limit_pct 25.0
set flavours {R RVT L LVT SL SLVT}
set counts [dict create RVT 0 LVT 0 SLVT 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag] || ![dict exists $flavours $tag]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts [dict get $flavours $tag]
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# RESULT

set failures 0
dict for {flavour count} $counts {
  puts [format "FIGURE cells_%s %d" [string tolower $flavour] $count]
}
puts "FIGURE cells_physical_only $physical"
if {[llength $unknown] > 0} {
  puts "FAIL vt: [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
  incr failures
}
if {$total == 0} {
  puts "FAIL vt: no standard cells in $layout_file"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "FIGURE slvt_pct %.2f of %d cells, limit %.0f" $share $total $limit_pct]
if {$share > $limit_pct} {
  puts [format "FAIL vt: SLVT is %.2f%% of the cells, above %.0f%%" $share $limit_pct]
  incr failures
}
if {$failures} {
  puts "Vt check: $failures items failed"
  exit 1
}
puts "Vt check: passed"
