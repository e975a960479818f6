# svu_axi_sub with axi_rlast left out of the reset, for the four-state bench to reject
\|^      axi_rlast <= 1'b0;$|d
