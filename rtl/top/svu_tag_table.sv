module svu_tag_table
  import svu_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic [NUM_CHANNELS-1:0]         write_valid,
  input  logic [NUM_CHANNELS-1:0][4:0]    write_index,
  input  tag_entry_t                      write_entry,
  input  logic [NUM_CHANNELS-1:0][4:0]    read_index,
  output tag_entry_t [NUM_CHANNELS-1:0]   read_entry
);

  localparam int BANK_SIZE = NUM_TAGS / NUM_CHANNELS;

  // one bank per channel, read only by that channel's reassembly
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_bank
    tag_entry_t [BANK_SIZE-1:0] entries;
    logic [BANK_SIZE-1:0]       read_select;

    // entries, one clock gate each
    for (genvar index = 0; index < BANK_SIZE; index++) begin : g_entry
      logic entry_load;
      logic entry_clk;

      assign entry_load = write_valid[channel] && (write_index[channel] == 5'(index));

      svu_clk_gate u_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entries[index] <= write_entry;
      end
    end

    // and-or read on a one-hot select, smaller than a mux tree in this library
    assign read_select = BANK_SIZE'(1) << read_index[channel];

    always_comb begin
      read_entry[channel] = '0;
      for (int index = 0; index < BANK_SIZE; index++) begin
        read_entry[channel] = read_entry[channel]
                              | (entries[index] & {$bits(tag_entry_t){read_select[index]}});
      end
    end
  end

endmodule
