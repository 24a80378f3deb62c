package gudja_pkg;

  // record fields
  localparam int RECORD_WIDTH = 128;
  localparam int COORD_WIDTH = 16;
  localparam int SEQUENCE_WIDTH = 32;
  localparam int ATTRIBUTE_WIDTH = 32;

  localparam int X_MIN_LSB = 0;
  localparam int Y_MIN_LSB = 16;
  localparam int X_MAX_LSB = 32;
  localparam int Y_MAX_LSB = 48;
  localparam int SEQUENCE_LSB = 64;
  localparam int ATTRIBUTE_LSB = 96;

  // tiles and regions
  localparam int TILE_COUNT = 8;
  localparam int REGION_COUNT = 8;

  // record fifo, 9 entries a bank came nearest the planned tile size
  localparam int ENTRIES_PER_BANK = 9;
  localparam int BANK_COUNT = 4;
  localparam int FIFO_DEPTH = BANK_COUNT * ENTRIES_PER_BANK;
  localparam int TILE_CREDIT_WIDTH = $clog2(FIFO_DEPTH + 1);

  // die-to-die link and local queue
  localparam int RECEIVE_DEPTH = 20;
  localparam int LOCAL_QUEUE_DEPTH = 12;
  localparam int LINK_CREDIT_WIDTH = $clog2(RECEIVE_DEPTH + 1);

  // internal core reset lasts at least this many cycles after the pin is released
  localparam int RESET_STRETCH_CYCLES = 32;

  // configuration bus
  localparam int CONFIG_ADDR_WIDTH = 5;
  localparam int CONFIG_DATA_WIDTH = 32;

  typedef logic [RECORD_WIDTH-1:0] record_t;

  function automatic logic [SEQUENCE_WIDTH-1:0] record_sequence(input record_t record);
    return record[SEQUENCE_LSB +: SEQUENCE_WIDTH];
  endfunction

endpackage
