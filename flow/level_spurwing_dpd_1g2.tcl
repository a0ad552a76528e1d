# memory depth two, nine macros, at 0.833 ns
set core_width 189.216
set core_height 118.260

# The ECO repairs hold to 10 ps and starts another round while an end is under 9 ps: 2 ps over the largest loss
# between the flow's timer and sign-off seen so far, 6.8 ps at a covariance write-data pin.
set eco_hold_margin 10
set eco_hold_floor 9

# spare cells: release 1.2's mix with a flop that has a true output and an OR2, and a tie on every spare input
# DFFHQx4 is the kit's only rising-edge LVT flop with Q. Synthesis bars it only because its scan twin has QN alone,
# and spare flops are never scanned.
set spare_mix {
  INVx1_ASAP7_75t_L    4
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  AOI21x1_ASAP7_75t_L  1
  AOI22x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L   1
  AO22x1_ASAP7_75t_L   1
  OR2x2_ASAP7_75t_L    1
  DFFHQNx1_ASAP7_75t_L 2
  DFFHQx4_ASAP7_75t_L  1
}
set spare_tie_each_input 1

# Synthesis and the repairs choose SLVT for many cells with setup slack to spare, and the tree repair left 31.4% of
# the cells SLVT against the limit of 25%. The ECO therefore ends by swapping such cells back to LVT, down to two
# points under the limit. This is done after the last repair only, because the global route's repair sizes every
# cell again and took a share brought to 23.0% after the tree repair back to 31.6%.
set slvt_share_max 23.0

# The converter neighbour takes the port budgets from release 1.2's mean clock arrivals, so each clock's mean at SS
# is aimed at this stage (placement estimate of the tree) where the routed layout's hold report lands near release
# 1.2's 308.3, 311.0 and 355.9 ps. Release 1.2 had 319.5, 319.5 and 375.0 ps here. On this level clk_dp and clk_lb
# at 320.9 and 319.5 ps read +0.9 and +0.5 ps at SS and +3.3 and -3.5 ps at FF, and scan_clk at 371.6 ps, behind its
# one root buffer, read -5.8 ps at SS and -2.4 ps at FF, so its aim was 5 ps later. With the mended RTL that aim
# read -9.3, -7.8 and -6.9 ps at SS, TT and FF after routing, and the trim's sizes of its one root buffer left -5.2 ps
# at FF, so its aim is 8 ps later again.
set clock_mean_aims {clk_dp 318.0 clk_lb 323.5 scan_clk 384.5}
set clock_aim_tolerance 2.0
set clock_root_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# scan enable: buffers above the flops' own in groups of five; with one net from the port to twenty buffers across
# the die, sign-off read 0.44 ns of slew at their inputs at SS against 0.32
set scan_enable_upper_fanout 5

# The aims above come from placement estimates, and the routed means of the three layouts built with them missed
# release 1.2's by up to 5.9 ps (clk_lb at TT and FF, scan_clk at SS). The ECO therefore trims the root cells' sizes
# on the routed, extracted layout (clock_trim.tcl) until every corner's mean lies within 2 ps of release 1.2's. The
# router's extraction reads the means earlier than sign-off's: on the verdict layout of 827f187 by 0.5 to 0.7 ps on
# clk_dp, 1.1 to 1.3 ps on clk_lb and 3.4 to 4.2 ps on scan_clk, whose root is one long net to six muxes. The trim
# adds these, per corner, to its own reading. Delay cells may stand in a root, as the sizes of buffers step unevenly.
# The second pass swaps threshold voltages only (clock_trim_flavours), since the first pass's new wires moved the
# means by up to 3.8 ps on a trial of the verdict layout.
set clock_trim_reference releases/clock_means_release_1_2.txt
set clock_trim_offsets {
  clk_dp   {SS 0.5 TT 0.6 FF 0.7}
  clk_lb   {SS 1.3 TT 1.1 FF 1.1}
  scan_clk {SS 4.2 TT 3.7 FF 3.4}
}
set clock_trim_goal 2.0
set clock_trim_step 0.3
set clock_trim_changes 3
set clock_trim_passes 2
set clock_trim_sample 50
set clock_trim_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_trim_flavours {L SL}
