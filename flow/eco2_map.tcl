# REVISION 3 ON SPARE CELLS

# Each new function of the commit interrupt on one spare cell of run 57, with
# the signal on each of its pins. A signal is one of
#   net:NAME    a net of run 57, by name
#   tap:NAME    the net of NAME's buffer tree nearest the spare cell
#   chain:CELL  the net on spare flop CELL's QN, which also carries its chain
#   new:NAME    a net of the change, eco2_NAME, driven by the one output that names it
#   low         the group's tie net, on an input that a low leaves without effect
# Run 57's nets: _13103_ write strobe, _13095_ IRQ_STATUS select, _13097_
# IRQ_ENABLE select, _43598_ and _43599_ IRQ_ENABLE write and its inverse,
# _04263_ command_wdata[1] inverted, _05155_ token[17] inverted, net2116 the
# core's reset (high out of reset), _44771_ irq_request's next state,
# _14238_ and _14517_ the IRQ leaf of read data bit 0 and the ID and STATUS
# leaf of bit 1 (each low when its term is set), _13084_ ID select inverted.
set eco_map {
  {spare_g16_flop_0  "commit flag"                     {D new:commit_flag_d}}
  {spare_g16_flop_1  "commit interrupt enable"         {D new:commit_enable_d}}
  {spare_g16_nand2_0 "IRQ_STATUS write, inverted"      {A tap:_13103_ B net:_13095_ Y new:status_write_n}}
  {spare_g16_nor2_0  "commit flag clear"               {A new:status_write_n B net:_04263_ Y new:commit_clear}}
  {spare_g16_oai22_0 "commit flag set or hold"         {A1 chain:spare_g16_flop_0 A2 new:commit_clear
                                                        B1 net:_05155_ B2 low Y new:commit_flag_next}}
  {spare_g16_and2_0  "commit flag reset"               {A tap:net2116 B new:commit_flag_next Y new:commit_flag_d}}
  {spare_g16_aoi22_0 "commit enable write or hold"     {A1 net:_43598_ A2 net:_04263_ B1 net:_43599_
                                                        B2 chain:spare_g16_flop_1 Y new:commit_enable_next}}
  {spare_g16_nand2_1 "commit enable reset, inverted"   {A tap:net2116 B new:commit_enable_next Y new:commit_enable_d_n}}
  {spare_g16_inv_0   "commit enable reset"             {A new:commit_enable_d_n Y new:commit_enable_d}}
  {spare_g16_nor2_1  "commit request"                  {A chain:spare_g16_flop_0 B chain:spare_g16_flop_1 Y new:commit_request}}
  {spare_g15_and2_0  "commit request reset"            {A tap:net2116 B new:commit_request Y new:commit_request_reset}}
  {spare_g16_or2_0   "interrupt request"               {A net:_44771_ B new:commit_request_reset Y new:irq_request_next}}
  {spare_g16_inv_1   "commit flag"                     {A chain:spare_g16_flop_0 Y new:commit_flag_q}}
  {spare_g17_inv_0   "commit interrupt enable"         {A chain:spare_g16_flop_1 Y new:commit_enable_q}}
  {spare_g17_aoi22_0 "read data bit 1 IRQ term"        {A1 net:_13095_ A2 new:commit_flag_q B1 net:_13097_
                                                        B2 new:commit_enable_q Y new:read_irq_term1_n}}
  {spare_g01_and2_0  "read data bit 1 join"            {A net:_14517_ B new:read_irq_term1_n Y new:read_leaf1}}
  {spare_g17_and2_0  "read data bit 0 ID term"         {A net:_14238_ B net:_13084_ Y new:read_leaf0}}
}

# Inputs of run 57's cells that move to a net of the change
set eco_moves {
  {u_register_file.irq_request$_SDFF_PP0_ D new:irq_request_next}
  {_46441_ C new:read_leaf0}
  {_46715_ C new:read_leaf1}
}
