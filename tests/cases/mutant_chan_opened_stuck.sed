# svu_chan_lane_read with opened stuck at 1, in lane 0 (closure pass, top draw 2, row 8: u_chan0 lane 0),
# for the mutant proofs: the read side takes lane 0 as open from reset on. The copy tells lane 0 by the
# undriven wire mutant_here, which the proof sets to 1 in g_lane[0] and to 0 in g_lane[1]
s/^  logic \[ADDR_WIDTH-1:0\] read_addr;$/&\n  logic                  mutant_here;\n  logic                  opened_sync;/
s/^    \.q   (opened)$/    .q   (opened_sync)/
s/^  \/\/ read port$/  assign opened = mutant_here ? 1'b1 : opened_sync;\n\n&/
