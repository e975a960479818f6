# svu_chan_control with its start-up count reset to 1 instead of 0, a constant-bit mutant of the top's draw 3 in
# u_chan2, so the write sides open one cycle early, for the top bench's resets run to reject on beats captured less
# than 10 core cycles after core_rst_n rises
s/      startup <= '0;/      startup <= 3'd1;/
