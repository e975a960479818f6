# svu_bank_arb with bank 1's lane constant 1 turned to 0 (closure pass, top draw 2, row 7), for the
# mutant proofs
s/^      lane = 3'(bank % 4);$/      lane = (bank == 1) ? 3'd0 : 3'(bank % 4);/
