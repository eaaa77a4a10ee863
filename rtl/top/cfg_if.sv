// =============================================================================
// cfg_if.sv : configuration port handshake into clk_core
// =============================================================================
module cfg_if (
  // clk_cfg side
  input  logic        clk_cfg,
  input  logic        cfg_reset,
  input  logic        core_reset_cfg,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // clk_core side
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        cfg_reset_core,
  output logic        bus_valid,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_idle
);

  // ---------------------------------------------------------------------------
  // clk_cfg side
  // ---------------------------------------------------------------------------

  logic        port_reset;
  logic        request;
  logic        await_release;
  logic        ack_seen;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        reply_ack;
  logic [31:0] reply_rdata;

  assign port_reset = cfg_reset | core_reset_cfg;

  sync_bit u_sync_ack (
    .clk   (clk_cfg),
    .reset (port_reset),
    .d     (reply_ack),
    .q     (ack_seen)
  );

  // request, acknowledge and held access
  always_ff @(posedge clk_cfg) begin
    if (port_reset) begin
      request    <= 1'b0;
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
      hold_we    <= 1'b0;
      hold_addr  <= '0;
      hold_wdata <= '0;
    end else begin
      if (cfg_req && !request && !ack_seen && !await_release) begin
        request    <= 1'b1;
        hold_we    <= cfg_we;
        hold_addr  <= cfg_addr;
        hold_wdata <= cfg_wdata;
      end

      if (request && ack_seen) begin
        request   <= 1'b0;
        cfg_ack   <= 1'b1;
        cfg_rdata <= reply_rdata;
      end

      if (cfg_ack && !cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // A core reset clears cfg_ack while the host may still hold cfg_req for an
  // access it has already seen acknowledged. This flag survives that reset so
  // that the access is not taken a second time.
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      await_release <= 1'b0;
    end else if (request && ack_seen && !port_reset) begin
      await_release <= 1'b1;
    end else if (!cfg_req) begin
      await_release <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // clk_core side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_BUSY,
    LINK_ACK
  } link_state_t;

  link_state_t link_state;
  logic        link_reset;
  logic        request_seen;
  logic        await_low;

  // reset stage of the clk_core side
  always_ff @(posedge clk_core) begin
    link_reset <= core_reset | cfg_reset_core;
  end

  sync_bit u_sync_req (
    .clk   (clk_core),
    .reset (link_reset),
    .d     (request),
    .q     (request_seen)
  );

  // After either reset the request must be seen low once, because the clk_cfg
  // side may still show the request that was served before the reset.
  always_ff @(posedge clk_core) begin
    if (link_reset) begin
      await_low <= 1'b1;
    end else if (!request_seen) begin
      await_low <= 1'b0;
    end
  end

  // access and reply
  always_ff @(posedge clk_core) begin
    if (link_reset) begin
      link_state  <= LINK_IDLE;
      bus_valid   <= 1'b0;
      bus_we      <= 1'b0;
      bus_addr    <= '0;
      bus_wdata   <= '0;
      reply_ack   <= 1'b0;
      reply_rdata <= '0;
    end else begin
      bus_valid <= 1'b0;

      case (link_state)
        LINK_IDLE: begin
          if (request_seen && !await_low && bus_idle) begin
            bus_valid  <= 1'b1;
            bus_we     <= hold_we;
            bus_addr   <= hold_addr;
            bus_wdata  <= hold_wdata;
            link_state <= LINK_BUSY;
          end
        end

        LINK_BUSY: begin
          if (bus_done) begin
            reply_ack   <= 1'b1;
            reply_rdata <= bus_rdata;
            link_state  <= LINK_ACK;
          end
        end

        default: begin
          if (!request_seen) begin
            reply_ack  <= 1'b0;
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

endmodule
