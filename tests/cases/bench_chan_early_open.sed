# svu_chan_control with bit 2 of its start-up count stuck at 1, a survivor of the default mutant draw, so the write
# sides open four cycles early, for the partition bench's resets run to reject on beats before the opening
s/if (startup != 3'd7) begin/if ({1'b1, startup[1:0]} != 3'd7) begin/
s/startup <= startup + 3'd1;/startup <= {1'b1, startup[1:0]} + 3'd1;/
s/enable <= (startup == 3'd7) \& ~fault;/enable <= ({1'b1, startup[1:0]} == 3'd7) \& ~fault;/
