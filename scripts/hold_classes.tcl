source [file join [file dirname [info script]] read_layout.tcl]

# HOLD CELLS BY CAUSE

# Each hold cell (a kit delay cell, or a buffer that the hold repair named
# hold*) is classed by what its output reaches through further buffers and
# delay cells: an SRAM input, a register's D by unit, a scan input, an
# output port, or logic.
# Behind logic, the first registers or SRAM pins within twenty levels name
# the class.
proc reached_from {net depth} {
  set classes {}
  set nets [list $net]
  set seen {}
  for {set level 0} {$level < $depth && $nets ne {}} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {[llength [$net getBTerms]] > 0} {
        dict set classes "output port" 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          dict set classes "SRAM [regsub {_in(\[.*)?$} $pin {}]" 1
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
          set unit top
          regexp {^([^.]+)\.} [$inst getName] -> unit
          regsub -all {\\?\[[0-9]+\\?\]} $unit {[]} unit
          dict set classes [expr {$pin eq "SI" ? "scan input" : "register D of $unit"}] 1
        } else {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort [dict keys $classes]]
}

set direct {}
set behind_logic {}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match HB* $master] && ![string match hold* [$inst getName]]} {
    continue
  }
  incr cells
  set output [[$inst getFirstOutput] getNet]
  set logic 0
  set first {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(HB|BUF|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
        && ![[[$iterm getInst] getMaster] isBlock]} {
      set logic 1
    }
  }
  set classes [reached_from $output 20]
  set key [expr {$classes eq {} ? "nothing within twenty levels" : [join $classes " + "]}]
  if {$logic} {
    dict incr behind_logic $key
  } else {
    dict incr direct $key
  }
}
if {$cells == 0} {
  puts "FAIL hold classes: no hold cell in $layout_file"
  exit 1
}

puts "Hold cells by what they reach, [file tail $layout_file]"
puts "  through buffers and delay cells only"
foreach key [lsort [dict keys $direct]] {
  puts [format "    %5d  %s" [dict get $direct $key] $key]
}
puts "  behind logic"
foreach key [lsort [dict keys $behind_logic]] {
  puts [format "    %5d  %s" [dict get $behind_logic $key] $key]
}
puts "FIGURE hold_cells $cells"
