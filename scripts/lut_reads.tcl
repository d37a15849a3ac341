source [file join [file dirname [info script]] read_layout.tcl]
set dbu [$block getDbUnitsPerMicron]

# CROSSBAR

# The corner crossbar's registers keep their module's name, and their mean
# position stands for the crossbar.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_corner_crossbar.* [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {$count == 0} {
  puts "FAIL lut reads: no placed cell of u_corner_crossbar"
  exit 1
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# READ PINS AND WORDS

# A word's length is the routed length of its nets where they are routed,
# and their half perimeter before that.
set farthest 0
set farthest_bank ""
set total 0.0
set routed 0
set nets 0
set banks 0
set lut_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_lut_bank* [$inst getName]]} {
    lappend lut_banks [$inst getName]
  }
}
foreach name [lsort $lut_banks] {
  set inst [$block findInst $name]
  incr banks
  set bank_farthest 0
  set bank_length 0.0
  foreach iterm [$inst getITerms] {
    # Read bits that nothing loads have no wire.
    if {![string match rdata_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"
        || [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] < 2} {
      continue
    }
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    set bank_farthest [expr {max($bank_farthest, $distance)}]
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [$wire getLength]
      incr routed
    } else {
      set net_box [$net getTermBBox]
      set length [expr {[$net_box dx] + [$net_box dy]}]
    }
    set bank_length [expr {$bank_length + $length}]
    incr nets
  }
  puts [format "Bank %-36s farthest read pin %6.1f um from the crossbar, read word %7.1f um" \
    [$inst getName] [expr {double($bank_farthest) / $dbu}] [expr {$bank_length / $dbu}]]
  if {$bank_farthest > $farthest} {
    set farthest $bank_farthest
    set farthest_bank [$inst getName]
  }
  set total [expr {$total + $bank_length}]
}
if {$banks != 8 || $nets == 0} {
  puts "FAIL lut reads: $banks LUT banks with $nets read nets, expected 8 banks"
  exit 1
}
set kind [expr {$routed == $nets ? "routed" : ($routed == 0 ? "half perimeter" : "mixed")}]
puts [format "FIGURE lut reads: crossbar at %.1f %.1f um, farthest read pin %.1f um (Manhattan, %s), read words %.0f um (%s, %d nets)" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [expr {double($farthest) / $dbu}] \
  $farthest_bank [expr {$total / $dbu}] $kind $nets]
