# svu_view_stream with free_valid reset to 1 (closure pass, top default draw, row 12: u_view.u_idx_reader
# .u_stream), for the mutant proofs. The module serves the value reader too, so the copy tells the index
# reader's stream by the undriven wire mutant_here, which the proof sets to 1 in u_idx_reader.u_stream and
# to 0 in u_val_reader.u_stream
s/^      free_valid <= 1'b0;$/      free_valid <= mutant_here;/
s/^  localparam int QUEUE = 3;$/&\n  logic mutant_here;/
