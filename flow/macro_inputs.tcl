# SRAM INPUT BRANCHES

# The SRAM inputs need hold padding behind the gated macro clocks, and the
# hold repair puts it on the first net of the path whose setup allows it.
# Where an SRAM input shares its net with logic, the padding then delays that
# logic too (the count loop took two delay cells on its first register). Each
# such net gets a buffer that drives the macro pins alone, so the padding
# goes between that buffer and the pins.
set branch_cell [lindex $::env(MACRO_INPUT_BRANCHES) 0]
set branch_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] in {rclk wclk}} {
      continue
    }
    dict set branch_nets [$net getName] 1
  }
}

set branches 0
foreach name [dict keys $branch_nets] {
  set net [$block findNet $name]
  set macro_pins {}
  set others 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [$iterm getName]
    } else {
      incr others
    }
  }
  incr others [llength [$net getBTerms]]
  if {$others == 0 || $driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $branch_cell -load_pins [get_pins $macro_pins] \
    -buffer_name macro_branch -net_name macro_branch
  incr branches
}
puts "SRAM input branches: $branches nets split, each with a $branch_cell in front of its macro pins"
