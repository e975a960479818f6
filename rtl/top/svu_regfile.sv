module svu_regfile
  import svu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output desc_t [3:0] region_desc,

  output logic        core_req,
  output logic [4:0]  core_addr,
  input  logic        core_ack,
  input  logic [31:0] core_data,
  input  logic        core_up
);

  localparam logic [31:0] ID_VALUE = 32'h5356_0100;

  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_ROWS = 4'd1;
  localparam logic [3:0] REG_COLS = 4'd2;
  localparam logic [3:0] REG_PTRBASE = 4'd3;
  localparam logic [3:0] REG_IDXBASE = 4'd4;
  localparam logic [3:0] REG_VALBASE = 4'd5;
  localparam logic [3:0] REG_XBASE = 4'd6;

  logic [3:0]        enable;
  logic [3:0]        gather;
  logic [3:0][3:0]   pitch_log2;
  logic [3:0][23:0]  num_rows;
  logic [3:0][23:0]  num_cols;
  logic [3:0][27:0]  ptr_base;
  logic [3:0][27:0]  idx_base;
  logic [3:0][27:0]  val_base;
  logic [3:0][27:0]  x_base;

  logic        active;
  logic        start;
  logic [9:0]  word;
  logic [1:0]  region;
  logic [3:0]  field;
  logic        is_id;
  logic        is_core;
  logic        is_region;
  logic        write_refused;
  logic [31:0] region_value;

  logic        core_wait;
  logic        ack_seen;
  logic        up_seen;
  logic        answer_direct;
  logic        answer_down;
  logic        answer_core;
  logic        data_load;
  logic        data_clk;

  // a transfer starts on psel rather than on its setup phase, so that one whose setup phase
  // fell in the last cycles of the synchronized reset is still answered
  assign start = psel & ~active;

  // address decode
  assign word = paddr[11:2];
  assign region = paddr[7:6];
  assign field = paddr[5:2];
  assign is_id = word == 10'h000;
  assign is_core = (word == 10'h001) || (word == 10'h002) || ((word >= 10'h004) && (word <= 10'h013));
  assign is_region = (paddr[11:8] == 4'h1) && (field <= REG_XBASE);
  assign write_refused = enable[region] && (field != REG_CTRL);

  always_comb begin
    region_value = '0;
    case (field)
      REG_CTRL: begin
        region_value[0] = enable[region];
        region_value[1] = gather[region];
        region_value[11:8] = pitch_log2[region];
      end
      REG_ROWS: region_value[23:0] = num_rows[region];
      REG_COLS: region_value[23:0] = num_cols[region];
      REG_PTRBASE: region_value[27:0] = ptr_base[region];
      REG_IDXBASE: region_value[27:0] = idx_base[region];
      REG_VALBASE: region_value[27:0] = val_base[region];
      REG_XBASE: region_value[27:0] = x_base[region];
      default: region_value = '0;
    endcase
  end

  // descriptors
  for (genvar n = 0; n < NUM_REGIONS; n++) begin : g_region
    logic                      region_write;
    logic                      field_write;
    logic [REG_XBASE:REG_ROWS] field_load;
    logic [REG_XBASE:REG_ROWS] field_clk;

    assign region_write = start & pwrite & is_region & (region == 2'(n));
    assign field_write = region_write & ~enable[n];

    always_ff @(posedge clk) begin
      if (rst) begin
        enable[n] <= 1'b0;
        gather[n] <= 1'b0;
        pitch_log2[n] <= '0;
      end else if (region_write & (field == REG_CTRL)) begin
        enable[n] <= pwdata[0];
        if (~enable[n]) begin
          gather[n] <= pwdata[1];
          pitch_log2[n] <= pwdata[11:8];
        end
      end
    end

    // wide fields, one clock gate each
    for (genvar f = int'(REG_ROWS); f <= int'(REG_XBASE); f++) begin : g_field
      assign field_load[f] = rst | (field_write & (field == 4'(f)));

      svu_clk_gate u_gate (
        .clk         (clk),
        .enable      (field_load[f]),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[REG_ROWS]) begin
      if (rst) begin
        num_rows[n] <= '0;
      end else begin
        num_rows[n] <= pwdata[23:0];
      end
    end

    always_ff @(posedge field_clk[REG_COLS]) begin
      if (rst) begin
        num_cols[n] <= '0;
      end else begin
        num_cols[n] <= pwdata[23:0];
      end
    end

    always_ff @(posedge field_clk[REG_PTRBASE]) begin
      if (rst) begin
        ptr_base[n] <= '0;
      end else begin
        ptr_base[n] <= pwdata[27:0];
      end
    end

    always_ff @(posedge field_clk[REG_IDXBASE]) begin
      if (rst) begin
        idx_base[n] <= '0;
      end else begin
        idx_base[n] <= pwdata[27:0];
      end
    end

    always_ff @(posedge field_clk[REG_VALBASE]) begin
      if (rst) begin
        val_base[n] <= '0;
      end else begin
        val_base[n] <= pwdata[27:0];
      end
    end

    always_ff @(posedge field_clk[REG_XBASE]) begin
      if (rst) begin
        x_base[n] <= '0;
      end else begin
        x_base[n] <= pwdata[27:0];
      end
    end

    assign region_desc[n].valid = enable[n];
    assign region_desc[n].gather = gather[n];
    assign region_desc[n].pitch_log2 = pitch_log2[n];
    assign region_desc[n].num_rows = num_rows[n];
    assign region_desc[n].num_cols = num_cols[n];
    assign region_desc[n].ptr_base = ptr_base[n];
    assign region_desc[n].idx_base = idx_base[n];
    assign region_desc[n].val_base = val_base[n];
    assign region_desc[n].x_base = x_base[n];
  end

  // core handshake synchronizers
  svu_sync2 #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(core_ack),
    .q(ack_seen)
  );

  // the core-up flag keeps its synchronizer running through the apb reset, so that a core read
  // right after that reset does not see the core down
  svu_sync2 #(
    .WIDTH(1)
  ) u_up_sync (
    .clk(clk),
    .rst(1'b0),
    .d(core_up),
    .q(up_seen)
  );

  // apb response
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      core_wait <= 1'b0;
      core_req <= 1'b0;
      core_addr <= '0;
    end else begin
      pready <= 1'b0;
      if (pready) begin
        active <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
        if (is_core & ~pwrite & up_seen) begin
          core_wait <= 1'b1;
          core_req <= ~ack_seen;
          core_addr <= word[4:0];
        end else begin
          pready <= 1'b1;
          pslverr <= ~(is_id | is_region) | (pwrite & (is_id | write_refused));
        end
      end else if (core_wait) begin
        if (~up_seen) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          core_wait <= 1'b0;
          core_req <= 1'b0;
        end else if (core_req & ack_seen) begin
          pready <= 1'b1;
          pslverr <= 1'b0;
          core_wait <= 1'b0;
          core_req <= 1'b0;
        end else if (~ack_seen) begin
          core_req <= 1'b1;
        end
      end
    end
  end

  // read data, loaded with each answer
  assign answer_direct = start & ~(is_core & ~pwrite & up_seen);
  assign answer_down = ~start & core_wait & ~up_seen;
  assign answer_core = ~start & core_wait & up_seen & core_req & ack_seen;
  assign data_load = rst | answer_direct | answer_down | answer_core;

  svu_clk_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      prdata <= '0;
    end else if (answer_core) begin
      prdata <= core_data;
    end else if (answer_direct & ~pwrite & is_id) begin
      prdata <= ID_VALUE;
    end else if (answer_direct & ~pwrite & is_region) begin
      prdata <= region_value;
    end else begin
      prdata <= '0;
    end
  end

endmodule
