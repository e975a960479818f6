# svu_chan_lane_write with bit 17 of an entry's reset value inverted, in lane 1 (closure pass, partition
# draw 2, row 1), for the mutant proofs. The record names neither the entry nor how lane 1 is told from
# lane 0, so the copy takes both as undriven wires: the proof sets mutant_here to 1 in g_lane[1] and to
# 0 in g_lane[0], and makes mutant_entry a free constant, so one proof covers all twelve entries
s/^  logic \[3:0\]            peak_next;$/&\n  logic                  mutant_here;\n  logic [3:0]            mutant_entry;/
s/^        entries\[i\] <= '0;$/        entries[i] <= (mutant_here \&\& (4'(i) == mutant_entry)) ? 72'(1) << 17 : '0;/
