# svu_chan_request with stored out of its reset (closure pass, partition draw 3, row 5), for the mutant
# proofs: Yosys reads the register as one with a synchronous reset, and the mutant drops the reset, so
# stored takes stored_next in every cycle, in reset too
s/^      stored <= '0;$/      stored <= stored_next;/
