// ----------------------------------------------------------------------------
// hqs_pkg.sv : sizes, word layouts and operation records
// ----------------------------------------------------------------------------

package hqs_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int ENTRIES          = 8;
  // The event FIFO holds four events and one more that a ready already given
  // may still admit while the next ready is being registered.
  localparam int FIFO_DEPTH       = 5;
  // Head lengths of quick status events wait here for the subscriber's next
  // operation.
  localparam int PARKED_SLOTS     = 8;

  // Sources that block a subscriber from the subscriber stage: the in-flight
  // entries, the register request, the event in the boundary register, the
  // held event and the FIFO.
  localparam int BLOCKERS         = ENTRIES + 1 + 1 + 1 + FIFO_DEPTH;

  // --------------------------------------------------------------------------
  // Timing constants
  // --------------------------------------------------------------------------

  localparam int TICK_CYCLES      = 8;
  localparam int WALK_CYCLES      = 128;
  localparam int MASK_EDGES       = 16;

  // --------------------------------------------------------------------------
  // Subscriber word layouts
  // --------------------------------------------------------------------------

  // bucket word
  localparam int CLEVEL_LSB       = 40;
  localparam int PLEVEL_LSB       = 16;
  localparam int STAMP_LSB        = 0;

  // rate word
  localparam int CRATE_LSB        = 48;
  localparam int PRATE_LSB        = 32;
  localparam int CBURST_LSB       = 16;
  localparam int PBURST_LSB       = 0;

  // weight word, laid out as register WEIGHT
  localparam int WEIGHT_LSB       = 0;
  localparam int DEFICIT_LSB      = 4;
  localparam int HEAD_LSB         = 18;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [2:0] SUBSCRIBER_BLOCK = 3'b001;

  localparam logic [2:0] WORD_RATES  = 3'd0;
  localparam logic [2:0] WORD_BURSTS = 3'd1;
  localparam logic [2:0] WORD_WEIGHT = 3'd2;
  localparam logic [2:0] WORD_STATE  = 3'd3;
  localparam logic [2:0] WORD_CLEVEL = 3'd4;
  localparam logic [2:0] WORD_PLEVEL = 3'd5;
  localparam logic [2:0] WORD_STAMP  = 3'd6;

  // --------------------------------------------------------------------------
  // Operation records
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    OP_GRANT    = 2'd0,
    OP_REFRESH  = 2'd1,
    OP_EVENT    = 2'd2,
    OP_REGISTER = 2'd3
  } op_kind_t;

  typedef struct packed {
    logic       valid;
    op_kind_t   kind;
    logic       committed;
    logic [9:0] subscriber;
    logic [2:0] entry;
    logic [2:0] offset;
    logic       write;
    logic       quick;
    logic       parked;
  } op_t;

  // operation after its debit, from stage G5 on
  typedef struct packed {
    logic       valid;
    op_kind_t   kind;
    logic [9:0] subscriber;
    logic [2:0] entry;
    logic [2:0] offset;
    logic       write;
    logic       quick;
    logic       parked;
  } late_op_t;

  // bitmap write of stage G6
  typedef struct packed {
    logic       valid;
    logic [9:0] subscriber;
    logic       write_backlog;
    logic       backlog;
    logic       write_eligible;
    logic       idle_kept;
    logic       committed_ok;
    logic       peak_ok;
    logic       write_credit;
    logic       credit;
    logic       next_round;
    logic [1:0] park;
  } bitmap_write_t;

  // subscriber expected back in the summaries
  typedef struct packed {
    logic       valid;
    logic [5:0] class_id;
    logic       committed;
    logic       peak;
  } prediction_t;

  // pending event of an in-flight entry, applied at the entry's next G6
  typedef struct packed {
    logic        valid;
    logic        backlog;
    logic        length_valid;
    logic [13:0] length;
  } pending_t;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  // first request above the last one served, else the first request
  function automatic logic [15:0] rotate_pick16(logic [15:0] request, logic [3:0] last);
    logic [15:0] upper;
    logic [15:0] chosen;
    upper  = request & ~(16'hffff >> (4'd15 - last));
    chosen = (upper != 16'd0) ? upper : request;
    return chosen & (~chosen + 16'd1);
  endfunction

  function automatic logic [7:0] rotate_pick8(logic [7:0] request, logic [2:0] last);
    logic [7:0] upper;
    logic [7:0] chosen;
    upper  = request & ~(8'hff >> (3'd7 - last));
    chosen = (upper != 8'd0) ? upper : request;
    return chosen & (~chosen + 8'd1);
  endfunction

  function automatic logic [3:0] encode16(logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) index = index | 4'(i);
    end
    return index;
  endfunction

  function automatic logic [2:0] encode8(logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) index = index | 3'(i);
    end
    return index;
  endfunction

  // merge of a later event into a pending one
  function automatic pending_t merge_event(logic older_length_valid, logic [13:0] older_length,
                                           logic backlog, logic [13:0] length);
    pending_t merged;
    merged.valid        = 1'b1;
    merged.backlog      = backlog;
    merged.length_valid = backlog | older_length_valid;
    merged.length       = backlog ? length : older_length;
    return merged;
  endfunction

endpackage
