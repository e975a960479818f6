module svu_line_buffer (
  input  logic                   clk,

  input  logic [3:0][3:0]        write_quarter,
  input  logic [3:0][6:0]        write_slot,
  input  logic [3:0][127:0]      write_data,

  input  logic [7:0]             bank_ren,
  input  logic [7:0][6:0]        bank_raddr,
  output logic [7:0][63:0]       bank_rdata
);

  // bank b is half b mod 2 of pair b / 2
  logic [7:0]       wen;
  logic [7:0][6:0]  waddr;
  logic [7:0][63:0] wdata;
  logic [7:0][63:0] wmask;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [1:0] enable;

    assign enable = write_quarter[b / 2][2 * (b % 2) +: 2];
    assign wen[b] = |enable;
    assign waddr[b] = write_slot[b / 2];
    assign wdata[b] = write_data[b / 2][64 * (b % 2) +: 64];
    assign wmask[b] = {{32{enable[1]}}, {32{enable[0]}}};
  end

  svu_sram_2p128x64 u_bank0 (
    .clk   (clk),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[0]),
    .rdata (bank_rdata[0]),
    .wen   (wen[0]),
    .waddr (waddr[0]),
    .wdata (wdata[0]),
    .wmask (wmask[0])
  );

  svu_sram_2p128x64 u_bank1 (
    .clk   (clk),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[1]),
    .rdata (bank_rdata[1]),
    .wen   (wen[1]),
    .waddr (waddr[1]),
    .wdata (wdata[1]),
    .wmask (wmask[1])
  );

  svu_sram_2p128x64 u_bank2 (
    .clk   (clk),
    .ren   (bank_ren[2]),
    .raddr (bank_raddr[2]),
    .rdata (bank_rdata[2]),
    .wen   (wen[2]),
    .waddr (waddr[2]),
    .wdata (wdata[2]),
    .wmask (wmask[2])
  );

  svu_sram_2p128x64 u_bank3 (
    .clk   (clk),
    .ren   (bank_ren[3]),
    .raddr (bank_raddr[3]),
    .rdata (bank_rdata[3]),
    .wen   (wen[3]),
    .waddr (waddr[3]),
    .wdata (wdata[3]),
    .wmask (wmask[3])
  );

  svu_sram_2p128x64 u_bank4 (
    .clk   (clk),
    .ren   (bank_ren[4]),
    .raddr (bank_raddr[4]),
    .rdata (bank_rdata[4]),
    .wen   (wen[4]),
    .waddr (waddr[4]),
    .wdata (wdata[4]),
    .wmask (wmask[4])
  );

  svu_sram_2p128x64 u_bank5 (
    .clk   (clk),
    .ren   (bank_ren[5]),
    .raddr (bank_raddr[5]),
    .rdata (bank_rdata[5]),
    .wen   (wen[5]),
    .waddr (waddr[5]),
    .wdata (wdata[5]),
    .wmask (wmask[5])
  );

  svu_sram_2p128x64 u_bank6 (
    .clk   (clk),
    .ren   (bank_ren[6]),
    .raddr (bank_raddr[6]),
    .rdata (bank_rdata[6]),
    .wen   (wen[6]),
    .waddr (waddr[6]),
    .wdata (wdata[6]),
    .wmask (wmask[6])
  );

  svu_sram_2p128x64 u_bank7 (
    .clk   (clk),
    .ren   (bank_ren[7]),
    .raddr (bank_raddr[7]),
    .rdata (bank_rdata[7]),
    .wen   (wen[7]),
    .waddr (waddr[7]),
    .wdata (wdata[7]),
    .wmask (wmask[7])
  );

endmodule
