# closure pass, top draw 2, row 6: walk_first_beat[10] stuck at 1 in svu_walker, on the path that serves
# error and zero jobs, judged unobservable by reading ("that path serves error and zero jobs, whose first
# beat the view never reads"). walk_first_beat goes to the planner alone (svu_request), and the planner's
# work record to svu_view, which reads first_beat only for dense work (row_record, pushed for dense first
# chunks). The miter is of svu_walker with svu_planner, as svu_request joins them, against the same pair
# with the mutant: every output of the pair in every cycle, the work record's first_beat where the work is
# dense.
# mutant: tests/cases/mutant_walker_first_beat10.sed rtl/top/svu_walker.sv
# expect: pass

[tasks]
proof
reach

[options]
proof: mode prove
proof: timeout 480
reach: mode cover
reach: depth 24

[engines]
proof: abc &get -n; &scorr; &put; pdr
reach: smtbmc z3

[script]
read_slang --top svu_walker svu_pkg.sv svu_view_pkg.sv svu_clk_gate.sv svu_walker.sv icg_asap7.v
rename svu_walker gold
read_slang --top svu_walker svu_pkg.sv svu_view_pkg.sv svu_clk_gate.sv gate/svu_walker.sv icg_asap7.v
rename svu_walker gate
read_slang --top svu_planner svu_pkg.sv svu_view_pkg.sv svu_clk_gate.sv svu_req_free_list.sv svu_req_fifo.sv svu_planner.sv icg_asap7.v
read_verilog -formal -sv miter.sv
hierarchy -top miter
proc
flatten
write_rtlil controls.il
exec -expect-return 0 -- python3 equal_init.py --check-controls controls.il
setundef -zero
write_rtlil pre_init.il
exec -expect-return 0 -- python3 equal_init.py pre_init.il post_init.il
design -reset
read_rtlil post_init.il
hierarchy -top miter
script single_clock.ys

[files]
../../rtl/svu_pkg.sv
../../rtl/top/svu_view_pkg.sv
../../rtl/lib/svu_clk_gate.sv
../../rtl/top/svu_walker.sv
../../rtl/top/svu_req_free_list.sv
../../rtl/top/svu_req_fifo.sv
../../rtl/top/svu_planner.sv
../../sim/icg_asap7.v
gate/svu_walker.sv ../../build/mutant-proofs/row06_walker_first_beat/gate/svu_walker.sv
equal_init.py
single_clock.ys
latch_open.v

[file miter.sv]

module gold_pair (input logic clk, input logic rst, input logic [0:0] job_valid, input logic [48:0] job, input logic [111:0] ptr_base, input logic [79:0] last_line, input logic [1:0] look_present, input logic [1:0] look_pending, input logic [1:0] look_busy, input logic [0:0] fetch_full, input logic [0:0] fill_busy, input logic [127:0] read_data, input logic [0:0] fill_done, input logic [5:0] fill_done_line, input logic [15:0] fill_done_tag, input logic [0:0] fill_done_poison, input logic [111:0] idx_base, input logic [111:0] val_base, input logic [127:0] slot_free, input logic [0:0] line_pop, input logic [0:0] work_ready, input logic [0:0] job_first, input logic [0:0] dense_done, input logic [0:0] dense_stopped, output logic [0:0] job_ready, output logic [11:0] look_line, output logic [31:0] look_tag, output logic [0:0] fetch_valid, output logic [5:0] fetch_line, output logic [15:0] fetch_tag, output logic [27:0] fetch_address, output logic [0:0] read_valid, output logic [15:0] read_address, output logic [0:0] slot_alloc_valid, output logic [6:0] slot_alloc, output logic [0:0] line_valid, output logic [1:0] line_kind, output logic [6:0] line_slot, output logic [27:0] line_address, output logic [0:0] work_valid, output logic [152:0] work);
  logic walk_valid, walk_ready, walk_gather, walk_first;
  logic [1:0] walk_kind, walk_region;
  logic [10:0] walk_first_beat;
  logic [8:0] walk_num_beats;
  logic [31:0] walk_start, walk_end;
  gold u_walker (.job_valid, .job_ready, .job, .ptr_base, .last_line, .look_line, .look_tag, .look_present, .look_pending, .look_busy, .fetch_full, .fetch_valid, .fetch_line, .fetch_tag, .fetch_address, .fill_busy, .read_valid, .read_address, .read_data, .fill_done, .fill_done_line, .fill_done_tag, .fill_done_poison, .walk_valid, .walk_ready, .walk_kind, .walk_region, .walk_gather, .walk_first_beat, .walk_num_beats, .walk_start, .walk_end, .job_first, .walk_first, .clk, .rst, .scan_en(1'b0));
  svu_planner u_planner (.walk_valid, .walk_ready, .walk_kind, .walk_region, .walk_gather, .walk_first_beat, .walk_num_beats, .walk_start, .walk_end, .idx_base, .val_base, .slot_free, .slot_alloc_valid, .slot_alloc, .line_valid, .line_kind, .line_slot, .line_address, .line_pop, .work_valid, .work_ready, .work, .walk_first, .dense_done, .dense_stopped, .clk, .rst, .scan_en(1'b0));
endmodule

module gate_pair (input logic clk, input logic rst, input logic [0:0] job_valid, input logic [48:0] job, input logic [111:0] ptr_base, input logic [79:0] last_line, input logic [1:0] look_present, input logic [1:0] look_pending, input logic [1:0] look_busy, input logic [0:0] fetch_full, input logic [0:0] fill_busy, input logic [127:0] read_data, input logic [0:0] fill_done, input logic [5:0] fill_done_line, input logic [15:0] fill_done_tag, input logic [0:0] fill_done_poison, input logic [111:0] idx_base, input logic [111:0] val_base, input logic [127:0] slot_free, input logic [0:0] line_pop, input logic [0:0] work_ready, input logic [0:0] job_first, input logic [0:0] dense_done, input logic [0:0] dense_stopped, output logic [0:0] job_ready, output logic [11:0] look_line, output logic [31:0] look_tag, output logic [0:0] fetch_valid, output logic [5:0] fetch_line, output logic [15:0] fetch_tag, output logic [27:0] fetch_address, output logic [0:0] read_valid, output logic [15:0] read_address, output logic [0:0] slot_alloc_valid, output logic [6:0] slot_alloc, output logic [0:0] line_valid, output logic [1:0] line_kind, output logic [6:0] line_slot, output logic [27:0] line_address, output logic [0:0] work_valid, output logic [152:0] work);
  logic walk_valid, walk_ready, walk_gather, walk_first;
  logic [1:0] walk_kind, walk_region;
  logic [10:0] walk_first_beat;
  logic [8:0] walk_num_beats;
  logic [31:0] walk_start, walk_end;
  gate u_walker (.job_valid, .job_ready, .job, .ptr_base, .last_line, .look_line, .look_tag, .look_present, .look_pending, .look_busy, .fetch_full, .fetch_valid, .fetch_line, .fetch_tag, .fetch_address, .fill_busy, .read_valid, .read_address, .read_data, .fill_done, .fill_done_line, .fill_done_tag, .fill_done_poison, .walk_valid, .walk_ready, .walk_kind, .walk_region, .walk_gather, .walk_first_beat, .walk_num_beats, .walk_start, .walk_end, .job_first, .walk_first, .clk, .rst, .scan_en(1'b0));
  svu_planner u_planner (.walk_valid, .walk_ready, .walk_kind, .walk_region, .walk_gather, .walk_first_beat, .walk_num_beats, .walk_start, .walk_end, .idx_base, .val_base, .slot_free, .slot_alloc_valid, .slot_alloc, .line_valid, .line_kind, .line_slot, .line_address, .line_pop, .work_valid, .work_ready, .work, .walk_first, .dense_done, .dense_stopped, .clk, .rst, .scan_en(1'b0));
endmodule

module miter (
  input logic clk,
  input logic core_rst,
  input logic scan_en,
  input logic [0:0] job_valid,
  input logic [48:0] job,
  input logic [111:0] ptr_base,
  input logic [79:0] last_line,
  input logic [1:0] look_present,
  input logic [1:0] look_pending,
  input logic [1:0] look_busy,
  input logic [0:0] fetch_full,
  input logic [0:0] fill_busy,
  input logic [127:0] read_data,
  input logic [0:0] fill_done,
  input logic [5:0] fill_done_line,
  input logic [15:0] fill_done_tag,
  input logic [0:0] fill_done_poison,
  input logic [111:0] idx_base,
  input logic [111:0] val_base,
  input logic [127:0] slot_free,
  input logic [0:0] line_pop,
  input logic [0:0] work_ready,
  input logic [0:0] job_first,
  input logic [0:0] dense_done,
  input logic [0:0] dense_stopped
);
  (* keep *) wire mutant_init = $initstate;  // equal_init.py: both sides start from the same state

  // rst is the top's synchronized core reset, high from power-up and, at each assertion, held for at least
  // RESET_CYCLES; the specification's minimum is 256 core_clk cycles (doc/interface.rst, Reset), so a proof
  // with a shorter minimum covers it
  localparam int RESET_CYCLES = 4;
  reg       rst = 1'b1;
  reg [8:0] held = 9'd0;
  reg       checking = 1'b0;
  always @(posedge clk) begin
    rst <= core_rst || (rst && held < 9'(RESET_CYCLES - 1));  // the reset rule below, built in for scorr
    held <= rst ? (held == 9'd256 ? held : held + 9'd1) : 9'd0;
    if (!rst) checking <= 1'b1;
  end
  always @* if (rst && held < 9'(RESET_CYCLES - 1)) assume(core_rst);  // each reset lasts RESET_CYCLES or more
  always @* assume(!scan_en);  // functional mode: scan shift is not part of the question (tied low below)
  // row_job_t: kind [48:47]. The splitter sets a job's kind to JOB_ERROR, JOB_ZERO or JOB_NORMAL alone
  // (svu_splitter.sv, new_job.kind), never 3
  always @* assume(job[48:47] != 2'd3);
  wire [48:0] job_eff = {job[48:47] == 2'd3 ? 2'd0 : job[48:47], job[46:0]};  // the same rule, built in

  logic [0:0] gold_job_ready, gate_job_ready;
  logic [11:0] gold_look_line, gate_look_line;
  logic [31:0] gold_look_tag, gate_look_tag;
  logic [0:0] gold_fetch_valid, gate_fetch_valid;
  logic [5:0] gold_fetch_line, gate_fetch_line;
  logic [15:0] gold_fetch_tag, gate_fetch_tag;
  logic [27:0] gold_fetch_address, gate_fetch_address;
  logic [0:0] gold_read_valid, gate_read_valid;
  logic [15:0] gold_read_address, gate_read_address;
  logic [0:0] gold_slot_alloc_valid, gate_slot_alloc_valid;
  logic [6:0] gold_slot_alloc, gate_slot_alloc;
  logic [0:0] gold_line_valid, gate_line_valid;
  logic [1:0] gold_line_kind, gate_line_kind;
  logic [6:0] gold_line_slot, gate_line_slot;
  logic [27:0] gold_line_address, gate_line_address;
  logic [0:0] gold_work_valid, gate_work_valid;
  logic [152:0] gold_work, gate_work;

  gold_pair u_gold (.clk, .rst, .job_valid, .job(job_eff), .ptr_base, .last_line, .look_present, .look_pending, .look_busy, .fetch_full, .fill_busy, .read_data, .fill_done, .fill_done_line, .fill_done_tag, .fill_done_poison, .idx_base, .val_base, .slot_free, .line_pop, .work_ready, .job_first, .dense_done, .dense_stopped, .job_ready(gold_job_ready), .look_line(gold_look_line), .look_tag(gold_look_tag), .fetch_valid(gold_fetch_valid), .fetch_line(gold_fetch_line), .fetch_tag(gold_fetch_tag), .fetch_address(gold_fetch_address), .read_valid(gold_read_valid), .read_address(gold_read_address), .slot_alloc_valid(gold_slot_alloc_valid), .slot_alloc(gold_slot_alloc), .line_valid(gold_line_valid), .line_kind(gold_line_kind), .line_slot(gold_line_slot), .line_address(gold_line_address), .work_valid(gold_work_valid), .work(gold_work));
  gate_pair u_gate (.clk, .rst, .job_valid, .job(job_eff), .ptr_base, .last_line, .look_present, .look_pending, .look_busy, .fetch_full, .fill_busy, .read_data, .fill_done, .fill_done_line, .fill_done_tag, .fill_done_poison, .idx_base, .val_base, .slot_free, .line_pop, .work_ready, .job_first, .dense_done, .dense_stopped, .job_ready(gate_job_ready), .look_line(gate_look_line), .look_tag(gate_look_tag), .fetch_valid(gate_fetch_valid), .fetch_line(gate_fetch_line), .fetch_tag(gate_fetch_tag), .fetch_address(gate_fetch_address), .read_valid(gate_read_valid), .read_address(gate_read_address), .slot_alloc_valid(gate_slot_alloc_valid), .slot_alloc(gate_slot_alloc), .line_valid(gate_line_valid), .line_kind(gate_line_kind), .line_slot(gate_line_slot), .line_address(gate_line_address), .work_valid(gate_work_valid), .work(gate_work));

  // work_t: kind [152:151] (WORK_DENSE = 2), first_beat [148:138]. Every output agrees in every cycle from
  // the first release of reset on, the work record's first_beat where the work is dense
  always @* if (checking || !rst) assert({gold_job_ready, gold_look_line, gold_look_tag, gold_fetch_valid, gold_fetch_line, gold_fetch_tag, gold_fetch_address, gold_read_valid, gold_read_address, gold_slot_alloc_valid, gold_slot_alloc, gold_line_valid, gold_line_kind, gold_line_slot, gold_line_address, gold_work_valid} == {gate_job_ready, gate_look_line, gate_look_tag, gate_fetch_valid, gate_fetch_line, gate_fetch_tag, gate_fetch_address, gate_read_valid, gate_read_address, gate_slot_alloc_valid, gate_slot_alloc, gate_line_valid, gate_line_kind, gate_line_slot, gate_line_address, gate_work_valid});
  always @* if (checking || !rst) assert({gold_work[152:149], gold_work[137:0]} == {gate_work[152:149], gate_work[137:0]});
  always @* if ((checking || !rst) && gold_work[152:151] == 2'd2) assert(gold_work[148:138] == gate_work[148:138]);

  // the assumptions leave room for traffic: work leaves the planner after a release of reset
  always @* cover(checking && gold_work_valid);
endmodule
