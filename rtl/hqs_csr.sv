// ----------------------------------------------------------------------------
// hqs_csr.sv : register port, crossing, decode and reset order
// ----------------------------------------------------------------------------

module hqs_csr (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        decode_clk,
  input  logic        clk_raw_reset_n,
  output logic        clk_reset_n,
  output logic        clk_stop,
  input  logic        init_done,
  input  logic [15:0] tick,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        sub_cfg_done,
  input  logic [31:0] sub_cfg_rdata,
  input  logic        parent_cfg_done,
  input  logic [31:0] parent_cfg_rdata,
  output logic        wake
);

  localparam logic [31:0] ID_VALUE = 32'h4851_5301;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    DECODE_IDLE,
    DECODE_START,
    DECODE_BUSY,
    DECODE_ACK
  } decode_state_t;

  // Crossing signals
  logic        cross_req;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        clk_ready_status;
  logic        ready;

  // ==========================================================================
  // reg_clk side : boundary registers
  // ==========================================================================

  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  // No reset here, so that each pin drives its flip-flop directly. The
  // handshake below takes req_q only out of reset, and the decode copies the
  // other three only behind a request that the handshake has passed on.
  always_ff @(posedge reg_clk) begin
    req_q   <= csr_req;
    write_q <= csr_write;
    addr_q  <= csr_addr;
    wdata_q <= csr_wdata;
  end

  // ==========================================================================
  // reg_clk side : ready flag
  // ==========================================================================

  logic rst_running_reg;
  logic clk_ready_reg;
  logic cross_ack_reg;

  hqs_sync u_rst_sync_reg (
    .clk      (reg_clk),
    .reset_n  (reg_reset_n),
    .async_in (rst_n),
    .sync_out (rst_running_reg)
  );

  hqs_sync u_status_sync_reg (
    .clk      (reg_clk),
    .reset_n  (reg_reset_n),
    .async_in (clk_ready_status),
    .sync_out (clk_ready_reg)
  );

  hqs_sync u_ack_sync_reg (
    .clk      (reg_clk),
    .reset_n  (reg_reset_n),
    .async_in (cross_ack),
    .sync_out (cross_ack_reg)
  );

  // The flag is cleared from the synchronized rst_n, never asynchronously,
  // so an acknowledge that is due at the same edge either rises cleanly or
  // waits for the walk.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      ready <= 1'b0;
    end else if (!rst_running_reg) begin
      ready <= 1'b0;
    end else if (clk_ready_reg) begin
      ready <= 1'b1;
    end
  end

  // ==========================================================================
  // reg_clk side : four-phase handshake
  // ==========================================================================

  port_state_t port_state;

  // An acknowledge rises only while the flag is set. The acknowledge of the
  // previous crossing has fallen two reg_clk edges before a new request can
  // rise, because clk runs eight times faster.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      port_state <= PORT_IDLE;
      cross_req  <= 1'b0;
      csr_ack    <= 1'b0;
      csr_rdata  <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (req_q & ready) begin
            cross_req  <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (cross_ack_reg & ready) begin
            cross_req  <= 1'b0;
            csr_ack    <= 1'b1;
            csr_rdata  <= cross_rdata;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!req_q) begin
            csr_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // clk side : reset order
  // ==========================================================================

  logic run_sync;
  logic stop_sync;
  logic ready_clk;

  // This synchronizer carries the assertion of rst_n itself, so it has no
  // reset of its own.
  hqs_sync u_run_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .async_in (clk_raw_reset_n),
    .sync_out (run_sync)
  );

  assign stop_sync = ~run_sync;

  hqs_sync u_ready_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .async_in (ready),
    .sync_out (ready_clk)
  );

  // The internal reset starts once the cleared flag is seen here and ends
  // with the synchronized release of rst_n.
  assign clk_stop    = stop_sync;
  assign clk_reset_n = ~(stop_sync & ~ready_clk);

  // Walk status, registered before it crosses
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      clk_ready_status <= 1'b0;
    end else begin
      clk_ready_status <= init_done;
    end
  end

  // ==========================================================================
  // clk side : register decode
  // ==========================================================================

  logic          cross_req_clk;
  decode_state_t decode_state;
  logic          target_parent;
  logic          abandoned;
  logic          decode_start;
  logic          addr_parent;
  logic          addr_sub;
  logic [31:0]   local_rdata;
  logic          target_done;
  logic [31:0]   target_rdata;

  hqs_sync u_req_sync (
    .clk      (clk),
    .reset_n  (clk_reset_n),
    .async_in (cross_req),
    .sync_out (cross_req_clk)
  );

  assign decode_start = (decode_state == DECODE_IDLE) & cross_req_clk & init_done;

  assign addr_parent = (cfg_addr[15:6] == 10'h004) | (cfg_addr[15:9] == 7'h01);
  assign addr_sub    = cfg_addr[15:13] == 3'b001;

  always_comb begin
    if (cfg_write) begin
      local_rdata = '0;
    end else if (cfg_addr == 16'h0000) begin
      local_rdata = ID_VALUE;
    end else if (cfg_addr == 16'h0001) begin
      local_rdata = {16'd0, tick};
    end else begin
      local_rdata = '0;
    end
  end

  assign target_done  = target_parent ? parent_cfg_done : sub_cfg_done;
  assign target_rdata = target_parent ? parent_cfg_rdata : sub_cfg_rdata;

  // The held address, data and direction are copied without logic while the
  // request is seen high, and decoded in the next cycle. An access whose
  // request fell while it ran (reg_rst_n alone) completes without an
  // acknowledge.
  always_ff @(posedge decode_clk) begin
    if (!clk_reset_n) begin
      decode_state  <= DECODE_IDLE;
      cfg_valid     <= 1'b0;
      cfg_write     <= 1'b0;
      cfg_addr      <= '0;
      cfg_wdata     <= '0;
      target_parent <= 1'b0;
      abandoned     <= 1'b0;
      cross_ack     <= 1'b0;
      cross_rdata   <= '0;
    end else begin
      case (decode_state)
        DECODE_IDLE: begin
          if (decode_start) begin
            cfg_write    <= write_q;
            cfg_addr     <= addr_q;
            cfg_wdata    <= wdata_q;
            abandoned    <= 1'b0;
            decode_state <= DECODE_START;
          end
        end
        DECODE_START: begin
          target_parent <= addr_parent;
          if (addr_parent | addr_sub) begin
            cfg_valid    <= 1'b1;
            decode_state <= DECODE_BUSY;
          end else begin
            cross_rdata  <= local_rdata;
            cross_ack    <= 1'b1;
            decode_state <= DECODE_ACK;
          end
        end
        DECODE_BUSY: begin
          if (!cross_req_clk) begin
            abandoned <= 1'b1;
          end
          if (target_done) begin
            cfg_valid   <= 1'b0;
            cross_rdata <= cfg_write ? 32'd0 : target_rdata;
            if (abandoned | ~cross_req_clk) begin
              decode_state <= DECODE_IDLE;
            end else begin
              cross_ack    <= 1'b1;
              decode_state <= DECODE_ACK;
            end
          end
        end
        default: begin
          if (!cross_req_clk) begin
            cross_ack    <= 1'b0;
            decode_state <= DECODE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Clock request
  // ==========================================================================

  assign wake = decode_start
              | (decode_state == DECODE_START)
              | (decode_state == DECODE_BUSY)
              | ((decode_state == DECODE_ACK) & ~cross_req_clk);

endmodule
