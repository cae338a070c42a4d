// ----------------------------------------------------------------------------
// hqs_event_in.sv : status event FIFO and queue-manager ready
// ----------------------------------------------------------------------------

module hqs_event_in
  import hqs_pkg::*;
(
  input  logic                          clk,
  input  logic                          fifo_clk,
  input  logic                          reset_n,
  input  logic                          init_done,
  input  logic                          clk_stop,

  input  logic                          event_valid,
  input  logic [9:0]                    event_subscriber,
  input  logic [13:0]                   event_length,
  input  logic                          event_backlog,
  input  logic                          event_in_list,
  output logic                          event_queued,

  output logic                          head_valid,
  output logic [9:0]                    head_subscriber,
  output logic                          head_backlog,
  output logic [13:0]                   head_length,
  input  logic                          head_pop,

  output logic [FIFO_DEPTH:0]           queue_valid,
  output logic [FIFO_DEPTH:0][9:0]      queue_subscriber,

  output logic                          qm_ready,
  output logic                          wake
);

  // --------------------------------------------------------------------------
  // FIFO storage
  // --------------------------------------------------------------------------

  logic [FIFO_DEPTH-1:0][9:0]  fifo_subscriber;
  logic [FIFO_DEPTH-1:0][13:0] fifo_length;
  logic [FIFO_DEPTH-1:0]       fifo_backlog;
  logic [FIFO_DEPTH-1:0]       fifo_valid;
  logic [2:0]                  read_pointer;
  logic [2:0]                  write_pointer;
  logic [2:0]                  count;

  // held event, between the boundary register and the FIFO
  logic                        held_valid;
  logic [9:0]                  held_subscriber;
  logic [13:0]                 held_length;
  logic                        held_backlog;

  function automatic logic [2:0] next_slot(logic [2:0] slot);
    return (slot == 3'(FIFO_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Classification
  // --------------------------------------------------------------------------

  // An event whose subscriber already has an event waiting stays behind it,
  // so that the events of one subscriber apply in order.
  logic event_to_fifo;

  always_comb begin
    event_queued = held_valid & (held_subscriber == event_subscriber);
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      event_queued = event_queued | (fifo_valid[i] & (fifo_subscriber[i] == event_subscriber));
    end
  end

  assign event_to_fifo = event_valid & (event_queued | ~event_in_list);

  // --------------------------------------------------------------------------
  // Held event
  // --------------------------------------------------------------------------

  // The FIFO clock opens one cycle after an event arrives, so the event waits
  // here for that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid      <= 1'b0;
      held_subscriber <= 10'd0;
      held_length     <= 14'd0;
      held_backlog    <= 1'b0;
    end else begin
      held_valid <= event_to_fifo;
      if (event_to_fifo) begin
        held_subscriber <= event_subscriber;
        held_length     <= event_length;
        held_backlog    <= event_backlog;
      end
    end
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  always_ff @(posedge fifo_clk) begin
    if (!reset_n) begin
      fifo_subscriber <= '0;
      fifo_length     <= '0;
      fifo_backlog    <= '0;
      fifo_valid      <= '0;
      read_pointer    <= 3'd0;
      write_pointer   <= 3'd0;
      count           <= 3'd0;
    end else begin
      if (head_pop) begin
        fifo_valid[read_pointer] <= 1'b0;
        read_pointer             <= next_slot(read_pointer);
      end
      if (held_valid) begin
        fifo_subscriber[write_pointer] <= held_subscriber;
        fifo_length[write_pointer]     <= held_length;
        fifo_backlog[write_pointer]    <= held_backlog;
        fifo_valid[write_pointer]      <= 1'b1;
        write_pointer                  <= next_slot(write_pointer);
      end
      count <= count + 3'(held_valid) - 3'(head_pop);
    end
  end

  assign head_valid = count != 3'd0;

  // Head select. The pointer never passes the last slot, but its unused codes
  // read the last slot too, so that no code reads past the array.
  always_comb begin
    head_subscriber = fifo_subscriber[FIFO_DEPTH-1];
    head_backlog    = fifo_backlog[FIFO_DEPTH-1];
    head_length     = fifo_length[FIFO_DEPTH-1];
    for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
      if (read_pointer == 3'(i)) begin
        head_subscriber = fifo_subscriber[i];
        head_backlog    = fifo_backlog[i];
        head_length     = fifo_length[i];
      end
    end
  end

  always_comb begin
    queue_valid[FIFO_DEPTH]      = held_valid;
    queue_subscriber[FIFO_DEPTH] = held_subscriber;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      queue_valid[i]      = fifo_valid[i];
      queue_subscriber[i] = fifo_subscriber[i];
    end
  end

  // --------------------------------------------------------------------------
  // Queue-manager ready
  // --------------------------------------------------------------------------

  // Ready promises room for one more event, counting the held event, the one
  // in the boundary register and one that the present ready may still admit.
  // With the fifth slot it falls only once four events wait.
  logic [3:0] committed_space;

  assign committed_space = 4'(count) + 4'(held_valid) + 4'(event_to_fifo) + 4'(qm_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) qm_ready <= 1'b0;
    else          qm_ready <= init_done & ~clk_stop & (committed_space < 4'(FIFO_DEPTH));
  end

  assign wake = event_to_fifo | held_valid | (count != 3'd0);

endmodule
