package svu_pkg;

  localparam int NUM_CHANNELS = 4;
  localparam int NUM_REGIONS = 4;
  localparam int NUM_SLOTS = 128;
  localparam int NUM_TAGS = 128;
  localparam int NUM_BANKS = 8;

  // descriptor copy held on core_clk
  typedef struct packed {
    logic        valid;
    logic        gather;
    logic [3:0]  pitch_log2;
    logic [23:0] num_rows;
    logic [23:0] num_cols;
    logic [27:0] ptr_base;
    logic [27:0] idx_base;
    logic [27:0] val_base;
    logic [27:0] x_base;
  } desc_t;

  // row job from the splitter
  typedef enum logic [1:0] {
    JOB_NORMAL = 2'd0,
    JOB_ERROR  = 2'd1,
    JOB_ZERO   = 2'd2
  } job_kind_e;

  typedef struct packed {
    job_kind_e   kind;
    logic [1:0]  region;
    logic        gather;
    logic [23:0] row;
    logic [10:0] first_beat;
    logic [8:0]  num_beats;
  } row_job_t;

  // work record from the request side to the return side
  typedef enum logic [1:0] {
    WORK_ZERO   = 2'd0,
    WORK_ERROR  = 2'd1,
    WORK_DENSE  = 2'd2,
    WORK_GATHER = 2'd3
  } work_kind_e;

  typedef struct packed {
    work_kind_e      kind;
    logic [1:0]      region;
    logic [10:0]     first_beat;
    logic [8:0]      num_beats;
    logic [31:0]     elem_lo;
    logic [31:0]     elem_hi;
    logic            first_chunk;
    logic            last_chunk;
    logic [4:0][6:0] idx_slot;
    logic [3:0][6:0] data_slot;
  } work_t;

  // tag table entry
  typedef enum logic [1:0] {
    TAG_PTR  = 2'd0,
    TAG_LINE = 2'd1,
    TAG_IDX  = 2'd2,
    TAG_X    = 2'd3
  } tag_kind_e;

  typedef struct packed {
    tag_kind_e  kind;
    logic [6:0] slot;
    logic [3:0] lane;
    logic [3:0] pos;
  } tag_entry_t;

  // gather element to be read from the vector
  typedef struct packed {
    logic [27:0] line;
    logic [6:0]  slot;
    logic [3:0]  lane;
    logic [3:0]  pos;
  } x_req_t;

  // channel of a line
  function automatic logic [1:0] line_channel(input logic [27:0] line);
    line_channel = line[1:0] ^ line[9:8];
  endfunction

endpackage
