source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO ONTO ITS NEIGHBOUR, OFF THE GRID

set moved [$block findInst u_lut_banks.u_lut_bank3.u_macro]
set neighbour [[$block findInst u_lut_banks.u_lut_bank2.u_macro] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$neighbour xMin] + 3 * $dbu + 1}] [$neighbour yMin]

# CELL OFF ITS ROW

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 7}] [expr {$y + 100}]
    break
  }
}

# SUPPLY PIN OFF ITS NET

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# MACRO CUT OFF THE GRID

set macro [[$block findInst u_histogram.u_hist_bank0.u_macro] getBBox]
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    if {[$sbox isVia] && $x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
      odb::dbSBox_destroy $sbox
    }
  }
}

write_db $::env(CHECK_PLACE_ODB)
