# A map whose OAI22 has both inputs of one pair low, which holds that pair
# false and the output high whatever the other pair does.
set eco_map {
  {spare_g16_oai22_0 "commit flag set or hold" {A1 low A2 low B1 net:_05155_ B2 low Y new:commit_flag_next}}
}
set eco_moves {}
