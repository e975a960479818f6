# svu_chan with elastic buffers of four entries, under the writer-seen peak of the wander run, for the top
# bench's wander run to reject on the partition's overflow flags
s/^  parameter int BUFFER_DEPTH = 12$/  parameter int BUFFER_DEPTH = 4/
