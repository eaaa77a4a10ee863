// =============================================================================
// regs.sv : partition registers behind the reg_ port
// =============================================================================
module regs (
  input  logic        clk,
  input  logic        reset,

  // register port, inputs already registered
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // twiddle table access through the sequencer
  output logic        twiddle_request,
  output logic        twiddle_write,
  output logic [7:0]  twiddle_address,
  output logic [31:0] twiddle_wdata,
  input  logic        twiddle_done,
  input  logic [31:0] twiddle_rdata,

  // settings
  output logic        run,
  output logic [7:0]  taper_length,
  output logic [4:0]  quality,
  output logic [3:0]  lock_count,
  output logic [3:0]  loss_count,

  // status
  input  logic        locked,
  input  logic        placed,
  input  logic        overrun,
  input  logic [7:0]  last_error,
  input  logic [4:0]  last_exponent,
  input  logic [31:0] next_count,
  input  logic [15:0] cycles_max,
  input  logic [31:0] windows,
  output logic        overrun_clear,
  output logic        cycles_clear
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [9:0] ADDR_CTRL    = 10'h100;
  localparam logic [9:0] ADDR_WINDOW  = 10'h101;
  localparam logic [9:0] ADDR_TRACK   = 10'h102;
  localparam logic [9:0] ADDR_STATUS  = 10'h103;
  localparam logic [9:0] ADDR_COUNT   = 10'h104;
  localparam logic [9:0] ADDR_CYCLES  = 10'h105;
  localparam logic [9:0] ADDR_WINDOWS = 10'h106;

  localparam logic [7:0] TAPER_MIN     = 8'd88;
  localparam logic [7:0] TAPER_MAX     = 8'd128;
  localparam logic [7:0] TAPER_DEFAULT = 8'd96;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    TWIDDLE,
    ACKED
  } state_t;

  state_t state;

  logic       is_twiddle;
  logic       register_access;
  logic       register_write;
  logic [7:0] taper_even;
  logic [7:0] taper_clamped;
  logic [31:0] read_value;

  assign is_twiddle      = addr[9:8] == 2'b00;
  assign register_access = (state == IDLE) & req & ~is_twiddle;
  assign register_write  = register_access & we;

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      ack             <= 1'b0;
      rdata           <= '0;
      twiddle_request <= 1'b0;
    end else begin
      twiddle_request <= 1'b0;
      case (state)
        IDLE: begin
          if (req && is_twiddle) begin
            twiddle_request <= 1'b1;
            state           <= TWIDDLE;
          end else if (req) begin
            ack   <= 1'b1;
            rdata <= we ? 32'd0 : read_value;
            state <= ACKED;
          end
        end
        TWIDDLE: begin
          if (twiddle_done) begin
            ack   <= 1'b1;
            rdata <= we ? 32'd0 : twiddle_rdata;
            state <= ACKED;
          end
        end
        default: begin
          if (!req) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // address and data hold still while req is high
  assign twiddle_write   = we;
  assign twiddle_address = addr[7:0];
  assign twiddle_wdata   = wdata;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  assign taper_even = {wdata[7:1], 1'b0};

  always_comb begin
    if (taper_even < TAPER_MIN) begin
      taper_clamped = TAPER_MIN;
    end else if (taper_even > TAPER_MAX) begin
      taper_clamped = TAPER_MAX;
    end else begin
      taper_clamped = taper_even;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run          <= 1'b0;
      taper_length <= TAPER_DEFAULT;
      quality      <= 5'd8;
      lock_count   <= 4'd4;
      loss_count   <= 4'd4;
    end else if (register_write) begin
      case (addr)
        ADDR_CTRL: begin
          run <= wdata[0];
        end
        ADDR_WINDOW: begin
          taper_length <= taper_clamped;
        end
        ADDR_TRACK: begin
          quality    <= wdata[4:0];
          lock_count <= wdata[11:8];
          loss_count <= wdata[15:12];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overrun_clear <= 1'b0;
      cycles_clear  <= 1'b0;
    end else begin
      overrun_clear <= register_write & (addr == ADDR_STATUS) & wdata[2];
      cycles_clear  <= register_write & (addr == ADDR_CYCLES);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (addr)
      ADDR_CTRL:    read_value = {31'd0, run};
      ADDR_WINDOW:  read_value = {24'd0, taper_length};
      ADDR_TRACK:   read_value = {16'd0, loss_count, lock_count, 3'd0, quality};
      ADDR_STATUS:  read_value = {11'd0, last_exponent, last_error, 5'd0, overrun, placed, locked};
      ADDR_COUNT:   read_value = next_count;
      ADDR_CYCLES:  read_value = {16'd0, cycles_max};
      ADDR_WINDOWS: read_value = windows;
      default:      read_value = 32'd0;
    endcase
  end

endmodule
