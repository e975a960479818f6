# svu_walker with walk_first_beat[10] stuck at 1 on the path that serves error and zero jobs (closure pass,
# top draw 2, row 6), for the mutant proofs
s/^      walk_first_beat <= current_first_beat;$/      walk_first_beat <= current_first_beat | 11'h400;/
