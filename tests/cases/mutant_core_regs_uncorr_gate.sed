# svu_core_regs with the uncorrectable counter's clock-gate enable stuck at 1 (closure pass, top draw 2,
# row 9), for the mutant proofs. The record does not name the channel, so the mutated channel is the
# undriven mutant_channel, which the proof makes a free constant: one proof covers all four
s/^    assign uncorr_load = rst || (uncorr_pulse\[c\] != '0);/    assign uncorr_load = (2'(c) == mutant_channel) ? 1'b1 : (rst || (uncorr_pulse[c] != '0));/
s/^  logic                  data_clk;/&\n  logic [1:0]            mutant_channel;/
