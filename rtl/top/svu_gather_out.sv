module svu_gather_out
  import svu_view_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   summary_valid,
  output logic                   summary_ready,
  input  gather_summary_t        summary,

  input  logic [127:0][3:0][2:0] fill_count,
  input  logic [127:0][3:0]      fill_poison,

  output logic                   claim_valid,
  output logic                   claim_half,
  output logic [6:0]             claim_slot,

  input  logic [7:0][63:0]       bank_rdata,

  output logic                   beat_valid,
  input  logic                   beat_ready,
  output beat_t                  beat,

  output logic                   free_valid,
  output logic [6:0]             free_slot
);

  localparam int DEPTH = 5;

  // records with their request outcome
  logic [4:0]      record_count;
  logic            record_valid;
  gather_summary_t record;
  logic [3:0][6:0] record_slot;
  logic            record_pop;

  svu_view_fifo #(
    .WIDTH($bits(gather_summary_t)),
    .DEPTH(16)
  ) u_records (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(summary_valid && summary_ready),
    .push_data(summary),
    .count(record_count),
    .pop_valid(record_valid),
    .pop(record_pop),
    .pop_data(record)
  );

  assign summary_ready = (record_count != 5'd16);
  assign record_slot = record.slot;

  // beat sequence
  logic [2:0]        beat_index;
  logic signed [7:0] elements_left;
  logic signed [7:0] requested_left;
  logic [3:0]        elements;
  logic [3:0]        requested;
  logic              index_error;
  logic              allocated;
  logic              last;
  logic              next_free;
  logic              next_take;

  assign elements_left = 8'({1'b0, record.count}) - 8'({beat_index, 3'b000});
  assign requested_left = 8'({1'b0, record.requested}) - 8'({beat_index, 3'b000});
  assign elements = (elements_left <= 0) ? 4'd0 : ((elements_left >= 8) ? 4'd8 : elements_left[3:0]);
  assign requested = (requested_left <= 0) ? 4'd0 : ((requested_left >= 8) ? 4'd8 : requested_left[3:0]);
  assign index_error = record.poisoned && ({1'b0, beat_index} >= record.requested[6:3]);
  assign allocated = ({1'b0, beat_index[2:1], 4'b0000} < record.count);
  assign last = ({1'b0, beat_index} == record.num_beats - 4'd1);
  assign record_pop = next_take && last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
    end else if (next_take) begin
      beat_index <= last ? 3'd0 : beat_index + 3'd1;
    end
  end

  // wait for the requested elements of the half
  logic       next_valid;
  logic [3:0] next_elements;
  logic [3:0] next_requested;
  logic       next_error;
  logic [6:0] next_slot;
  logic       next_half;
  logic       next_last;
  logic       wait_valid;
  logic [3:0] wait_elements;
  logic [3:0] wait_requested;
  logic       wait_error;
  logic [6:0] wait_slot;
  logic       wait_half;
  logic       wait_free;
  logic       wait_last;
  logic       wait_sampled;
  logic [2:0] wait_count_low;
  logic [2:0] wait_count_high;
  logic [1:0] wait_poison;
  logic       sample_wait;
  logic [6:0] sample_slot;
  logic       sample_half;
  logic [2:0] sample_count_low;
  logic [2:0] sample_count_high;
  logic [1:0] sample_poison;
  logic       filled;
  logic       issue;
  logic       wait_load;
  logic [2:0] stored;
  logic [2:0] reserved;
  logic       next_clk;
  logic       wait_clk;

  // fill state of the sampled slot
  logic [3:0][2:0] sample_counts;
  logic [3:0]      sample_poisons;

  assign sample_wait = wait_valid && !wait_sampled;
  assign sample_slot = sample_wait ? wait_slot : next_slot;
  assign sample_half = sample_wait ? wait_half : next_half;
  assign sample_counts = fill_count[sample_slot];
  assign sample_poisons = fill_poison[sample_slot];
  assign sample_count_low = sample_counts[{sample_half, 1'b0}];
  assign sample_count_high = sample_counts[{sample_half, 1'b1}];
  assign sample_poison = sample_half ? sample_poisons[3:2] : sample_poisons[1:0];

  assign filled = wait_sampled && ({1'b0, wait_count_low} + {1'b0, wait_count_high} == wait_requested);
  assign issue = wait_valid && ((wait_requested == '0) || filled) && (reserved != 3'(DEPTH));
  assign wait_load = next_valid && (!wait_valid || issue);
  assign next_take = record_valid && (!next_valid || wait_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      wait_valid <= 1'b0;
      wait_sampled <= 1'b0;
    end else begin
      if (next_take) begin
        next_valid <= 1'b1;
      end else if (wait_load) begin
        next_valid <= 1'b0;
      end
      if (wait_load) begin
        wait_valid <= 1'b1;
        wait_sampled <= !sample_wait;
      end else if (issue) begin
        wait_valid <= 1'b0;
      end else if (sample_wait) begin
        wait_sampled <= 1'b1;
      end else if (!filled) begin
        wait_sampled <= 1'b0;
      end
    end
  end

  svu_clk_gate u_next_gate (
    .clk         (clk),
    .enable      (next_take),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_elements <= elements;
    next_requested <= requested;
    next_error <= index_error;
    next_slot <= record_slot[beat_index[2:1]];
    next_half <= beat_index[0];
    next_free <= allocated && (beat_index[0] || last);
    next_last <= last;
  end

  svu_clk_gate u_wait_gate (
    .clk         (clk),
    .enable      (wait_load),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_elements <= next_elements;
    wait_requested <= next_requested;
    wait_error <= next_error;
    wait_slot <= next_slot;
    wait_half <= next_half;
    wait_free <= next_free;
    wait_last <= next_last;
  end

  always_ff @(posedge clk) begin
    if (wait_load || sample_wait) begin
      wait_count_low <= sample_count_low;
      wait_count_high <= sample_count_high;
      wait_poison <= sample_poison;
    end
  end

  // read claim, bank read, data
  logic       claim_free;
  logic       claim_beat;
  logic [3:0] claim_elements;
  logic       claim_error;
  logic       claim_last;
  logic       read_valid;
  logic       read_half;
  logic       read_issued;
  logic [3:0] read_elements;
  logic       read_error;
  logic       read_last;
  logic       data_valid;
  logic       data_half;
  logic       data_issued;
  logic [3:0] data_elements;
  logic       data_error;
  logic       data_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_beat <= 1'b0;
      claim_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      claim_beat <= issue;
      claim_valid <= issue && (wait_requested != '0) && !wait_error;
      read_valid <= claim_beat;
      data_valid <= read_valid;
      free_valid <= claim_beat && claim_free;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      claim_half <= wait_half;
      claim_slot <= wait_slot;
      claim_free <= wait_free;
      claim_elements <= wait_elements;
      claim_error <= wait_error || ((wait_requested != '0) && (wait_poison != '0));
      claim_last <= wait_last;
    end
    read_half <= claim_half;
    read_issued <= claim_valid;
    read_elements <= claim_elements;
    read_error <= claim_error;
    read_last <= claim_last;
    free_slot <= claim_slot;
    data_half <= read_half;
    data_issued <= read_issued;
    data_elements <= read_elements;
    data_error <= read_error;
    data_last <= read_last;
  end

  // lanes past the row end and every lane of an error beat read as zero
  beat_t            formed;
  logic [7:0][31:0] formed_data;
  logic             beat_pop;

  always_comb begin
    formed.last = data_last;
    formed.err = data_error;
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] word;
      word = bank_rdata[{data_half, 2'(lane / 2)}];
      if (data_issued && !data_error && (4'(lane) < data_elements)) begin
        formed_data[lane] = word[32 * (lane % 2) +: 32];
      end else begin
        formed_data[lane] = '0;
      end
    end
    formed.data = formed_data;
  end

  assign beat_pop = beat_valid && beat_ready;
  assign reserved = stored + 3'(claim_beat) + 3'(read_valid) + 3'(data_valid);

  svu_view_fifo #(
    .WIDTH($bits(beat_t)),
    .DEPTH(DEPTH)
  ) u_beats (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(data_valid),
    .push_data(formed),
    .count(stored),
    .pop_valid(beat_valid),
    .pop(beat_pop),
    .pop_data(beat)
  );

endmodule
