// =============================================================================
// top_regs.sv : top registers and partition register forwarding
// =============================================================================
module top_regs (
  input  logic             clk,
  input  logic             core_reset,

  // access from the cfg port
  input  logic             bus_valid,
  input  logic             bus_we,
  input  logic [15:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_done,
  output logic [31:0]      bus_rdata,
  output logic             bus_idle,

  // partition register buses
  output logic [3:0]       reg_req,
  output logic             reg_we,
  output logic [9:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_ack,
  input  logic [3:0][31:0] reg_rdata,

  // settings
  output logic             run,
  output logic [55:0]      tdd,
  output logic [3:0][5:0]  reference_level,

  // readout command
  output logic             readout_start,
  output logic [3:0]       readout_mask,
  output logic             readout_clear,
  input  logic             readout_busy,

  // status
  input  logic             grid_ready,
  input  logic [3:0]       timing_valid,
  input  logic [3:0]       sym_lock,
  input  logic [3:0]       saturation,
  output logic [3:0]       saturation_clear,
  input  logic [3:0][31:0] period
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5341;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_SATURATION = 8'h03;
  localparam logic [7:0] ADDR_TDD0       = 8'h04;
  localparam logic [7:0] ADDR_TDD1       = 8'h05;
  localparam logic [7:0] ADDR_REFLEVEL   = 8'h06;
  localparam logic [7:0] ADDR_READOUT    = 8'h07;
  localparam logic [7:0] ADDR_PERIOD0    = 8'h08;
  localparam logic [7:0] ADDR_PERIOD1    = 8'h09;
  localparam logic [7:0] ADDR_PERIOD2    = 8'h0A;
  localparam logic [7:0] ADDR_PERIOD3    = 8'h0B;

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       top_access;
  logic       channel_access;
  logic       broadcast_access;
  logic [3:0] targets;
  logic [1:0] reply_channel;

  assign top_access       = bus_addr[15:12] == 4'h0 && bus_addr[11:8] == 4'h0;
  assign channel_access   = bus_addr[15:12] == 4'h1;
  assign broadcast_access = bus_addr[15:12] == 4'h2;

  always_comb begin
    targets       = 4'b0000;
    reply_channel = 2'd0;
    if (channel_access) begin
      targets[bus_addr[11:10]] = 1'b1;
      reply_channel            = bus_addr[11:10];
    end else if (broadcast_access) begin
      targets = bus_we ? 4'b1111 : 4'b0001;
    end
  end

  // ---------------------------------------------------------------------------
  // Status inputs at the edge
  // ---------------------------------------------------------------------------

  logic [3:0]  lock_edge;
  logic [3:0]  ack_edge;
  logic [31:0] rdata_edge;
  logic [1:0]  forward_channel;

  // only the channel being accessed is taken in
  always_ff @(posedge clk) begin
    if (reset) begin
      lock_edge  <= '0;
      ack_edge   <= '0;
      rdata_edge <= '0;
    end else begin
      lock_edge  <= sym_lock;
      ack_edge   <= reg_ack;
      rdata_edge <= reg_rdata[forward_channel];
    end
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  logic        top_write;
  logic [8:0]  readout_command;
  logic [31:0] status_value;
  logic [31:0] top_rdata;

  assign top_write = bus_valid && bus_we && top_access;

  always_ff @(posedge clk) begin
    if (reset) begin
      run              <= 1'b0;
      tdd              <= {24'hFF_FFFF, 32'hFFFF_FFFF};
      reference_level  <= '0;
      readout_command  <= '0;
      readout_start    <= 1'b0;
      readout_mask     <= '0;
      readout_clear    <= 1'b0;
      saturation_clear <= '0;
    end else begin
      readout_start    <= 1'b0;
      saturation_clear <= '0;

      if (top_write) begin
        case (bus_addr[7:0])
          ADDR_CTRL: begin
            run <= bus_wdata[0];
          end

          ADDR_SATURATION: begin
            saturation_clear <= bus_wdata[3:0];
          end

          ADDR_TDD0: begin
            tdd[31:0] <= bus_wdata;
          end

          ADDR_TDD1: begin
            tdd[55:32] <= bus_wdata[23:0];
          end

          ADDR_REFLEVEL: begin
            reference_level[0] <= bus_wdata[5:0];
            reference_level[1] <= bus_wdata[13:8];
            reference_level[2] <= bus_wdata[21:16];
            reference_level[3] <= bus_wdata[29:24];
          end

          ADDR_READOUT: begin
            if (!readout_busy) begin
              readout_command <= {bus_wdata[8], 4'b0000, bus_wdata[3:0]};
              readout_mask    <= bus_wdata[3:0];
              readout_clear   <= bus_wdata[8];
              readout_start   <= bus_wdata[3:0] != 4'b0000;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign status_value = {16'h0000, saturation, lock_edge, timing_valid, 2'b00,
                         readout_busy, grid_ready};

  always_comb begin
    top_rdata = '0;
    if (top_access) begin
      case (bus_addr[7:0])
        ADDR_ID:         top_rdata = ID_VALUE;
        ADDR_CTRL:       top_rdata = {31'd0, run};
        ADDR_STATUS:     top_rdata = status_value;
        ADDR_SATURATION: top_rdata = {28'd0, saturation};
        ADDR_TDD0:       top_rdata = tdd[31:0];
        ADDR_TDD1:       top_rdata = {8'h00, tdd[55:32]};
        ADDR_REFLEVEL:   top_rdata = {2'b00, reference_level[3], 2'b00, reference_level[2],
                                      2'b00, reference_level[1], 2'b00, reference_level[0]};
        ADDR_READOUT:    top_rdata = {readout_busy, 22'd0, readout_command};
        ADDR_PERIOD0:    top_rdata = period[0];
        ADDR_PERIOD1:    top_rdata = period[1];
        ADDR_PERIOD2:    top_rdata = period[2];
        ADDR_PERIOD3:    top_rdata = period[3];
        default:         top_rdata = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequencing and partition forwarding
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FORWARD_IDLE,
    FORWARD_ACK,
    FORWARD_RELEASE
  } forward_state_t;

  forward_state_t forward_state;
  logic [3:0]     forward_targets;

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_state   <= FORWARD_IDLE;
      forward_targets <= '0;
      forward_channel <= '0;
      reg_req         <= '0;
      reg_we          <= 1'b0;
      reg_addr        <= '0;
      reg_wdata       <= '0;
      bus_done        <= 1'b0;
      bus_rdata       <= '0;
    end else begin
      bus_done <= 1'b0;

      case (forward_state)
        FORWARD_IDLE: begin
          if (bus_valid) begin
            if (targets != 4'b0000) begin
              forward_targets <= targets;
              forward_channel <= reply_channel;
              reg_req         <= targets;
              reg_we          <= bus_we;
              reg_addr        <= bus_addr[9:0];
              reg_wdata       <= bus_wdata;
              forward_state   <= FORWARD_ACK;
            end else begin
              bus_done  <= 1'b1;
              bus_rdata <= top_rdata;
            end
          end
        end

        FORWARD_ACK: begin
          if ((ack_edge & forward_targets) == forward_targets) begin
            reg_req       <= '0;
            bus_done      <= 1'b1;
            bus_rdata     <= rdata_edge;
            forward_state <= FORWARD_RELEASE;
          end
        end

        default: begin
          if ((ack_edge & forward_targets) == 4'b0000) begin
            forward_state <= FORWARD_IDLE;
          end
        end
      endcase
    end
  end

  assign bus_idle = forward_state == FORWARD_IDLE;

endmodule
