# svu_chan_deskew that holds each pop until both lanes have held a beat for seven cycles, for the top
# bench's wander run to reject on beat latency
s/^  assign pop = active & ~empty\[0\] & ~empty\[1\];$/  logic [2:0] settle;\
\
  always_ff @(posedge clk) begin\
    if (rst || empty[0] || empty[1]) begin\
      settle <= '0;\
    end else if (settle != 3'd7) begin\
      settle <= settle + 3'd1;\
    end\
  end\
\
  assign pop = active \& ~empty[0] \& ~empty[1] \& (settle == 3'd7);/
