package svu_view_pkg;

  // record for a line reader, decoded from work_t
  typedef struct packed {
    logic            gather;
    logic [2:0]      lines;
    logic [2:0]      first_word;
    logic [2:0]      last_word;
    logic            low_skip;
    logic            high_skip;
    logic            last_chunk;
    logic [4:0][6:0] slot;
  } stream_record_t;

  // one line slot of a record
  typedef struct packed {
    logic       gather;
    logic       row_last;
    logic [6:0] slot;
    logic [2:0] first_word;
    logic [2:0] last_word;
    logic       low_skip;
    logic       high_skip;
  } line_t;

  // half-line of a checked line, one word FIFO row
  typedef struct packed {
    logic       gather;
    logic       release_slot;
    logic [6:0] slot;
    logic       bank_half;
    logic [1:0] lane;
    logic [2:0] count;
    logic [3:0] pad_low;
    logic [3:0] pad_high;
    logic [3:0] low_valid;
    logic [3:0] high_valid;
    logic [3:0] poison;
    logic [3:0] last;
  } window_t;

  // gather record, first for the x request generator, then for the output reader
  typedef struct packed {
    logic            first;
    logic [1:0]      region;
    logic [3:0]      num_beats;
    logic [6:0]      count;
    logic [3:0][6:0] slot;
  } gather_record_t;

  // gather record with the outcome of its x requests
  typedef struct packed {
    logic [3:0]      num_beats;
    logic [6:0]      count;
    logic [6:0]      requested;
    logic            poisoned;
    logic [3:0][6:0] slot;
  } gather_summary_t;

  // dense row for the beat former
  typedef struct packed {
    logic [1:0]  region;
    logic [11:0] first_beat;
    logic [11:0] last_beat;
    logic        empty;
  } row_record_t;

  // job in R beat order
  typedef enum logic [1:0] {
    SOURCE_ZERO   = 2'd0,
    SOURCE_DENSE  = 2'd1,
    SOURCE_GATHER = 2'd2
  } source_e;

  typedef struct packed {
    source_e    source;
    logic       err;
    logic [8:0] num_beats;
    logic [1:0] region;
  } job_t;

  // R beat from a producer
  typedef struct packed {
    logic         last;
    logic         err;
    logic [255:0] data;
  } beat_t;

endpackage
