# svu_chan_control with startup[2] stuck at 1 (closure pass, partition default draw, row 11: caught by the
# resets run), for the failing case of the mutant proofs: the write sides open four cycles early, which
# the miter of svu_chan_control must show at enable
s/^  logic \[2:0\] startup;$/  logic [2:0] startup_q;\n  logic [2:0] startup;\n  assign startup = startup_q | 3'b100;/
s/^      startup <= '0;$/      startup_q <= '0;/
s/^        startup <= startup + 3'd1;$/        startup_q <= startup + 3'd1;/
