/task automatic test_slots/,/endtask/s/rready_hold = 1'b1;/rready_hold = 1'b0;/
