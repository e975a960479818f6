# shared step of the mutant proofs on the partition, with its three clocks, run on the flattened miter once the
# mutant's controls are set: an x of the RTL is one fixed value, the same on both sides; every register clocked
# through a kit clock gate becomes a register on the gate's root clock with the gate's latched enable, and takes
# its enable and synchronous reset only after that (opt_dff), so that a reset written inside a gated block still
# waits for the gate. The latches, the asynchronous resets and the three clocks are then left to SBY's multiclock
# model (clk2fflogic)
setundef -zero
opt -fast -nodffe -nosdff
formalff -declockgate
opt_clean
opt_dff
opt_clean
