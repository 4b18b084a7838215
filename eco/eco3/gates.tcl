# ECO 3 gate list

# A bank of weights whose frame SNR is 0 takes scale 1: refresh_scale[0] = frame_snr[0] | ~|frame_snr[7:1].
# The gates replace frame_snr[0] at the select in front of u_eq.shadow_scale[0], and take every other bit from the
# flip-flop's own output (qn) or from the inverter behind it (q).
set eco_inputs {
  snr_0   {u_wu.frame_snr[0] q}
  snr_1_n {u_wu.frame_snr[1] qn}
  snr_2_n {u_wu.frame_snr[2] qn}
  snr_3_n {u_wu.frame_snr[3] qn}
  snr_4_n {u_wu.frame_snr[4] qn}
  snr_5   {u_wu.frame_snr[5] q}
  snr_6   {u_wu.frame_snr[6] q}
  snr_7   {u_wu.frame_snr[7] q}
}

# Each gate: name, spare kind, then its pins and nets
set eco_gates {
  {any_1_2 NAND2x1 {A snr_1_n B snr_2_n Y any_1_2}}
  {any_3_4 NAND2x1 {A snr_3_n B snr_4_n Y any_3_4}}
  {any_5_6 OR2x2 {A snr_5 B snr_6 Y any_5_6}}
  {none_1_4 NOR2x1 {A any_1_2 B any_3_4 Y none_1_4}}
  {none_5_7 NOR2x1 {A any_5_6 B snr_7 Y none_5_7}}
  {scale_0 AO22x1 {A1 none_1_4 A2 none_5_7 B1 snr_0 B2 snr_0 Y scale_0}}
}

# Each move: register, the net that its data input's driver now takes, and the net that takes its place
set eco_moves {
  {u_eq.shadow_scale[0] snr_0 scale_0}
}
