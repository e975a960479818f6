# svu_axi_sub with the slots' last flags left out of the reset, for the four-state bench to reject
\|^      slot_last <= '0;$|d
