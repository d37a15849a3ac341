# A map that names a net that run 57 does not have.
set eco_map {
  {spare_g16_nand2_0 "IRQ_STATUS write, inverted" {A tap:_13103_ B net:_13095_x Y new:status_write_n}}
}
set eco_moves {}
