# shared step of the mutant proofs on one clock, run on the flattened miter once the mutant's controls are set:
# an x of the RTL, as from an array read past its last entry, is one fixed value, the same on both sides. Every
# register clocked through a kit clock gate becomes a register on the miter's clk with the gate's enable, and the
# gates' latches become wires (latch_open.v). Registers take their enables and synchronous resets only after
# that (opt_dff), so that a reset written inside a gated block still waits for the gate. The run stops unless
# every register is then on clk alone
setundef -zero
opt -fast -nodffe -nosdff
formalff -declockgate
techmap -map latch_open.v t:$dlatch
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr
opt_dff
opt_clean
select -set clocked t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre
select -assert-none @clocked %x:+[CLK] @clocked %d w:clk %d
