# svu_chan_request with its write slot, which only the queue entries' clock gate enables read, left out of the
# reset, for the four-state bench to reject
\|^      write_slot <= '0;$|d
