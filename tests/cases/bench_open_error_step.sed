# svu_beat_former whose open_error takes its segment update in the cycles without a step and keeps its value in
# the step, for the top bench's ecc run to reject on the SLVERR of a dense beat
/^        open_error <= open_error || first_error;$/d
/^        open_error <= chosen_error;$/d
/^        error_from <= group.error_from;$/{
n
n
s/^    end$/    end else if (!step) begin\
      if (segment_merge) begin\
        open_error <= open_error || first_error;\
      end else if (segment_open) begin\
        open_error <= chosen_error;\
      end\
    end/
}
