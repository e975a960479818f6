# svu_planner that never holds a dense row for the view's reports and never takes a stop, so it walks every dense
# row to its end, for the top bench's stops run to reject on the lines read past the stop
s/^\(  assign dense_hold = \).*;$/\11'b0;/
s/row_stopped <= 1'b1;/row_stopped <= 1'b0;/
