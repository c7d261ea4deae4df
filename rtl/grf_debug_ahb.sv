// Debug slave, AHB-Lite side

module grf_debug_ahb (
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // request to the core side, held while req is high
  output logic         req,
  output logic [1:0]   req_kind,
  output logic [6:0]   req_num,
  output logic [7:0]   req_be,
  output logic [63:0]  req_wdata,
  output logic         req_nat,
  output logic [1:0]   req_sel,

  // answer from the core side, held while ack is high
  input  logic         ack,
  input  logic         ack_refused,
  input  logic [63:0]  ack_rdata,
  input  logic         ack_nat,
  input  logic         core_reset
);

  localparam logic [1:0] KIND_REG_READ    = 2'd0;
  localparam logic [1:0] KIND_REG_WRITE   = 2'd1;
  localparam logic [1:0] KIND_STATE_READ  = 2'd2;
  localparam logic [1:0] KIND_STATE_WRITE = 2'd3;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  typedef enum logic [1:0] {
    SOURCE_CORE,
    SOURCE_CAPTURE,
    SOURCE_NAT,
    SOURCE_STATUS
  } source_t;

  typedef enum logic [1:0] {
    WRITE_NONE,
    WRITE_LOW,
    WRITE_NAT
  } local_write_t;

  // synchronise ack and the core reset
  logic ack_sync;
  logic core_reset_sync;

  grf_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  grf_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // qualify the transfer and its byte lanes
  logic       transfer;
  logic [3:0] byte_enable;

  assign transfer = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);

  always_comb begin
    case (hsize[1:0])
      2'd0:    byte_enable = 4'b0001 << haddr[1:0];
      2'd1:    byte_enable = haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_enable = 4'b1111;
    endcase
  end

  // decode the address
  logic          register_space;
  logic          control_space;
  logic          decode_error;
  logic          decode_core;
  logic [1:0]    decode_kind;
  source_t       decode_source;
  local_write_t  decode_write;

  assign register_space = haddr[31:10] == 22'd0;
  assign control_space = haddr[31:5] == 27'h20 && haddr[4:2] <= 3'd5;

  always_comb begin
    decode_error = 1'b0;
    decode_core = 1'b0;
    decode_kind = KIND_REG_READ;
    decode_source = SOURCE_CORE;
    decode_write = WRITE_NONE;
    if (hsize > 3'd2) begin
      decode_error = 1'b1;
    end else if (register_space) begin
      case ({hwrite, haddr[2]})
        2'b00: decode_core = 1'b1;
        2'b01: decode_source = SOURCE_CAPTURE;
        2'b10: decode_write = WRITE_LOW;
        default: begin
          decode_core = 1'b1;
          decode_kind = KIND_REG_WRITE;
        end
      endcase
    end else if (control_space) begin
      case (haddr[4:2])
        3'd0: begin
          if (hwrite) begin
            decode_write = WRITE_NAT;
          end else begin
            decode_source = SOURCE_NAT;
          end
        end
        3'd1: begin
          decode_error = hwrite;
          decode_source = SOURCE_STATUS;
        end
        3'd3: begin
          decode_error = hwrite;
          decode_core = !hwrite;
          decode_kind = KIND_STATE_READ;
        end
        default: begin
          decode_core = 1'b1;
          decode_kind = hwrite ? KIND_STATE_WRITE : KIND_STATE_READ;
        end
      endcase
    end else begin
      decode_error = 1'b1;
    end
  end

  // track the data phase and the handshake
  state_t        state;
  source_t       read_source;
  local_write_t  local_write;
  logic [1:0]    phase_kind;
  logic [6:0]    phase_num;
  logic [1:0]    phase_sel;
  logic [3:0]    phase_be;
  logic          held_valid;
  logic [6:0]    held_num;
  logic [3:0]    held_be;
  logic [31:0]   held_data;
  logic          held_match;
  logic          write_nat;
  logic [31:0]   capture_high;
  logic          capture_nat;
  logic [31:0]   core_rdata;
  logic [1:0]    ack_quiet;
  logic          ack_free;

  assign held_match = held_valid && held_num == phase_num;

  // A request starts only after ack has been low for four cycles. A request
  // cut short by hresetn can still be acknowledged for a few clk cycles, and
  // that late pulse must not be taken as the answer to the next request.
  assign ack_free = ack_quiet == 2'd3 && !ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      local_write <= WRITE_NONE;
      req <= 1'b0;
      held_valid <= 1'b0;
      write_nat <= 1'b0;
      capture_high <= '0;
      capture_nat <= 1'b0;
      ack_quiet <= '0;
    end else begin
      // count quiet cycles of ack
      if (ack_sync) begin
        ack_quiet <= '0;
      end else if (ack_quiet != 2'd3) begin
        ack_quiet <= ack_quiet + 2'd1;
      end

      // finish a local write
      if (local_write == WRITE_LOW) begin
        held_valid <= 1'b1;
        held_num <= phase_num;
        held_be <= (held_match ? held_be : 4'b0000) | phase_be;
      end
      if (local_write == WRITE_NAT && phase_be[0]) begin
        write_nat <= hwdata[0];
      end
      local_write <= WRITE_NONE;

      // run a core access
      case (state)
        STATE_START: begin
          if (core_reset_sync) begin
            state <= STATE_ERROR_FIRST;
          end else if (ack_free) begin
            state <= STATE_WAIT;
            req <= 1'b1;
          end
        end

        // A raised request ends only on the core side's answer, which
        // tells whether the access was carried out. The held low half is
        // used up only by a register write that was carried out.
        STATE_WAIT: begin
          if (ack_sync) begin
            req <= 1'b0;
            if (ack_refused) begin
              state <= STATE_ERROR_FIRST;
            end else begin
              state <= STATE_IDLE;
              if (req_kind == KIND_REG_WRITE) begin
                held_valid <= 1'b0;
              end
              if (req_kind == KIND_REG_READ) begin
                capture_high <= ack_rdata[63:32];
                capture_nat <= ack_nat;
              end
            end
          end
        end
        STATE_ERROR_FIRST: state <= STATE_ERROR_LAST;
        STATE_ERROR_LAST: state <= STATE_IDLE;
        default: ;
      endcase

      // take the address phase
      if (transfer) begin
        local_write <= decode_write;
        if (decode_error) begin
          state <= STATE_ERROR_FIRST;
        end else if (decode_core && core_reset_sync) begin
          state <= STATE_ERROR_FIRST;
        end else if (decode_core) begin
          state <= STATE_START;
        end else begin
          state <= STATE_IDLE;
        end
      end
    end
  end

  // keep the address phase for the data phase
  always_ff @(posedge hclk) begin
    if (transfer) begin
      read_source <= decode_source;
      phase_kind <= decode_kind;
      phase_num <= haddr[9:3];
      phase_sel <= 2'(haddr[4:2] - 3'd2);
      phase_be <= byte_enable;
    end
  end

  // merge the held low half
  always_ff @(posedge hclk) begin
    if (local_write == WRITE_LOW) begin
      for (int b = 0; b < 4; b++) begin
        if (phase_be[b]) begin
          held_data[8*b +: 8] <= hwdata[8*b +: 8];
        end
      end
    end
  end

  // Load the request fields only as req rises and never reset them, because
  // the core side may still sample them for a few clk cycles after hresetn.
  always_ff @(posedge hclk) begin
    if (state == STATE_START && ack_free && !core_reset_sync) begin
      req_kind <= phase_kind;
      req_num <= phase_num;
      req_sel <= phase_sel;
      req_nat <= write_nat;
      if (phase_kind == KIND_REG_WRITE) begin
        req_be <= {phase_be, held_match ? held_be : 4'b0000};
        req_wdata <= {hwdata, held_data};
      end else begin
        req_be <= {4'b0000, phase_be};
        req_wdata <= {32'd0, hwdata};
      end
    end
  end

  // capture the core answer
  always_ff @(posedge hclk) begin
    if (state == STATE_WAIT && ack_sync) begin
      core_rdata <= ack_rdata[31:0];
    end
  end

  // drive the read data and the response
  always_comb begin
    case (read_source)
      SOURCE_CAPTURE: hrdata = capture_high;
      SOURCE_NAT:     hrdata = {31'd0, capture_nat};
      SOURCE_STATUS:  hrdata = {30'd0, held_valid, core_reset_sync};
      default:        hrdata = core_rdata;
    endcase
  end

  assign hreadyout = state == STATE_IDLE || state == STATE_ERROR_LAST;
  assign hresp = state == STATE_ERROR_FIRST || state == STATE_ERROR_LAST;

endmodule
