# svu_idx_reader whose gather records never take on the index error of the record before them, so a row's part of
# a burst cut at 8 beats issues x reads again and returns OKAY after the cut, for the top bench's stops run to
# reject
s/^  assign carried = part_error \&\& !stage_first;$/  assign carried = 1'b0;/
