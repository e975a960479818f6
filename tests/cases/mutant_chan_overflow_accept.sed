# svu_chan_lane_write with overflow stuck at 0 in accept, in lane 1 (closure pass, partition draw 3,
# row 4), for the mutant proofs: the lane goes on writing after its overflow. The copy tells lane 1 by
# the undriven wire mutant_here, which the proof sets to 1 in g_lane[1] and to 0 in g_lane[0]
s/^  logic \[3:0\]            peak_next;$/&\n  logic                  mutant_here;/
s/^  assign accept = capture_valid \& open \& ~overflow;$/  assign accept = capture_valid \& open \& ~(mutant_here ? 1'b0 : overflow);/
