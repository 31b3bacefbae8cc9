# spares
# One cluster a lattice cell, each cluster the kinds below as kind, master and count. Every spare is LVT,
# because a metal-only change cannot swap threshold flavours. The mux is an AO22 with an inverter on its
# select, since the kit has no mux cell.
set spare_prefix spare_
set spare_columns 6
set spare_rows 8
set spare_kinds {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 2
  xnor2 XNOR2x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 2
  mux_ao22 AO22x1_ASAP7_75t_L 1
  mux_inv INVx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}
# Manhattan distance in um from any standard-cell site to the nearest spare of each kind
set spare_distance_limit 45.0
