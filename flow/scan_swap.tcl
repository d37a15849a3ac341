set db [ord::get_db]
set block [ord::get_db_block]

# Driver behind buffers and inverters
proc scan_swap_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# RESET SYNCHRONIZERS

# The raw reset drives the D pin of the first stage, and the first stage drives
# the D pin of the second. Both stay plain flops.
set reset_ports {rst_n presetn}
set first_stages {}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set source [scan_swap_source [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && [string match *dbBTerm $source] && [$source getName] in $reset_ports} {
    lappend first_stages $inst
  }
}

set reset_stages $first_stages
foreach inst $flops {
  set source [scan_swap_source [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && [string match *dbITerm $source] && [$source getInst] in $first_stages} {
    lappend reset_stages $inst
  }
}

if {[llength $reset_stages] != 2 * [llength $reset_ports]} {
  utl::error FLW 901 "Found [llength $reset_stages] reset synchronizer stages, expected [expr {2 * [llength $reset_ports]}]."
}
foreach inst $reset_stages {
  puts "Scan swap: [$inst getName] stays a plain flop"
}

# SCAN CONTROL NETS

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 902 "The design has no scan_en net."
}

# SI pins hang on one tie until the chains are stitched after global placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_chain_tie]
set tie_net [odb::dbNet_create $block scan_chain_tie]
[$tie findITerm L] connect $tie_net

# SWAP

# SDFH and SDFL keep the polarity of DFFHQN and DFFLQN, because QN is the
# inverse of D in function. In shift QN is the inverse of SI, so chains invert.
set swapped 0
foreach inst $flops {
  if {$inst in $reset_stages} {
    continue
  }
  set name [$inst getName]
  regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge suffix
  set twin [$db findMaster SDF$edge$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 903 "No scan twin for [$inst getName] ([[$inst getMaster] getName])."
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

# LEFTOVER FLOPS

# A flop with Q only (DFFHQx4) or an asynchronous set or reset has no scan twin
# that keeps its function, so synthesis must not use one.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && $inst ni $reset_stages} {
    utl::error FLW 904 "[$inst getName] ($master) is left without scan."
  }
}

puts "Scan swap: $swapped flops now scan flops, [llength $reset_stages] reset synchronizer stages kept"
