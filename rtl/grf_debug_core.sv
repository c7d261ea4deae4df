// Debug slave, core side

module grf_debug_core (
  input  logic                clk,
  input  logic                reset,
  input  logic                rst_n,

  // request from the AHB side
  input  logic                req,
  input  logic [1:0]          req_kind,
  input  logic [6:0]          req_num,
  input  logic [7:0]          req_be,
  input  logic [63:0]         req_wdata,
  input  logic                req_nat,
  input  logic [1:0]          req_sel,
  output logic                ack,
  output logic                ack_refused,
  output logic [63:0]         ack_rdata,
  output logic                ack_nat,
  output logic                closed,

  // stall and ownership
  input  logic                stall,
  input  logic                rse_accept,
  input  logic                rse_cmd_busy,
  input  logic                rse_idle,
  output logic                busy,
  output logic                busy_next,
  output logic                waiting,
  input  logic                wb_pending,
  input  logic                wb_pending_next,
  input  logic                wb_clear_after,

  // bank owner ports
  output logic [3:0]          own_rd,
  output logic [4:0]          own_idx,
  output logic [3:0]          own_out,
  input  logic [3:0][63:0]    port0_data,
  input  logic [3:0]          port0_nat,
  output logic [3:0]          wr_en,
  output logic [3:0]          wr_data_en,
  output logic [4:0]          wr_idx,
  output logic [7:0]          wr_be,
  output logic [63:0]         wr_data,
  output logic                wr_nat,

  // RSE state
  output logic                state_we,
  output logic [1:0]          state_sel,
  output logic [31:0]         state_wdata,
  input  logic [31:0]         rse_bsp,
  input  logic [11:0]         rse_ondie,
  input  logic [63:0]         rse_base
);

  localparam logic [1:0] KIND_REG_READ    = 2'd0;
  localparam logic [1:0] KIND_REG_WRITE   = 2'd1;
  localparam logic [1:0] KIND_STATE_READ  = 2'd2;
  localparam logic [1:0] KIND_STATE_WRITE = 2'd3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ_WAIT,
    PHASE_READ_SELECT,
    PHASE_READ_OUT,
    PHASE_WRITE,
    PHASE_STATE
  } phase_t;

  // synchronise the request
  logic req_sync;

  grf_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // take a live request while the bank ports are free
  phase_t      phase;
  logic        live;
  logic        ports_free;
  logic        take;
  logic        load;
  logic        read_ready;
  logic        finish;
  logic [3:0]  bank_select;
  logic [3:0]  write_pending;
  logic [1:0]  bank;
  logic        state_read;

  assign live = !closed && req_sync && !ack && phase == PHASE_IDLE;
  assign waiting = live;
  assign ports_free = !rse_accept && !rse_cmd_busy && (!req_kind[1] || rse_idle);
  assign take = live && !stall && rst_n && ports_free;
  assign read_ready = !wb_pending || wb_clear_after;
  assign finish = phase == PHASE_READ_OUT || phase == PHASE_STATE || (phase == PHASE_WRITE && !wb_pending);
  assign busy_next = take || (busy && !finish);
  assign bank_select = 4'b0001 << req_num[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      closed <= 1'b1;
      busy <= 1'b0;
      own_rd <= '0;
      own_out <= '0;
      state_we <= 1'b0;
    end else begin
      busy <= busy_next;
      own_out <= '0;
      state_we <= 1'b0;

      // open once req is seen low
      if (!req_sync) begin
        closed <= 1'b0;
      end

      // step the access
      case (phase)
        PHASE_IDLE: begin
          if (take) begin
            case (req_kind)
              KIND_REG_READ: begin
                phase <= PHASE_READ_WAIT;
                own_rd <= bank_select;
              end
              KIND_REG_WRITE: phase <= PHASE_WRITE;
              KIND_STATE_READ: phase <= PHASE_STATE;
              KIND_STATE_WRITE: begin
                phase <= PHASE_STATE;
                state_we <= 1'b1;
              end
            endcase
          end
        end

        // Hold own_rd from c+1 until the write-back stages drain, so that it
        // comes straight from a flop. Only the last load of the owner read
        // register is used.
        PHASE_READ_WAIT: begin
          if (read_ready) begin
            phase <= PHASE_READ_SELECT;
            own_rd <= '0;
            own_out <= own_rd;
          end
        end

        // The bank registers own_out, so SD reaches port 0 only in the next
        // cycle. own_rd stays low until then to keep SD unchanged.
        PHASE_READ_SELECT: phase <= PHASE_READ_OUT;

        PHASE_READ_OUT: phase <= PHASE_IDLE;
        PHASE_WRITE: begin
          if (!wb_pending) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_STATE: phase <= PHASE_IDLE;
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // Answer every request that is seen high, as done or refused, and hold the
  // answer until the request is seen low, through the core reset too. In
  // reset or while closed the request is refused, unless its register write
  // reaches the bank at this edge. A request withdrawn by hresetn before the
  // access ends gets no answer.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack <= 1'b0;
    end else if (!ack) begin
      if (reset) begin
        ack <= 1'b1;
        ack_refused <= !(|wr_en);
      end else if (closed) begin
        ack <= 1'b1;
        ack_refused <= 1'b1;
      end else if (finish) begin
        ack <= 1'b1;
        ack_refused <= 1'b0;
      end
    end
  end

  // Write through port 1 once the write-back stages are empty. The enable
  // is registered from the next state of both terms, because it selects
  // the bank write port, which the bank needs early in the cycle.
  logic [3:0] write_pending_next;

  always_comb begin
    write_pending_next = write_pending;
    if (reset) begin
      write_pending_next = '0;
    end else if (phase == PHASE_IDLE && take && req_kind == KIND_REG_WRITE) begin
      write_pending_next = bank_select;
    end else if (phase == PHASE_WRITE && !wb_pending) begin
      write_pending_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    write_pending <= write_pending_next;
  end

  // The enable has a copy for the 64 data selects of each bank, so that the
  // copy for the enable, index and byte selects stays lightly loaded. The
  // keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    wr_en <= write_pending_next & {4{!wb_pending_next}};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    wr_data_en <= write_pending_next & {4{!wb_pending_next}};
  end

  assign own_idx = wr_idx;

  // select an RSE state value
  function automatic logic [31:0] state_value(input logic [1:0] select);
    case (select)
      2'd0:    return rse_bsp;
      2'd1:    return {20'd0, rse_ondie};
      2'd2:    return rse_base[31:0];
      default: return rse_base[63:32];
    endcase
  endfunction

  // Sample the request fields in every cycle in which req is seen high and
  // no access runs. They are stable then, and the sample of cycle c is the
  // one used, which keeps the late take term off these enables.
  assign load = req_sync && phase == PHASE_IDLE;

  always_ff @(posedge clk) begin
    if (load) begin
      bank <= req_num[1:0];
      wr_idx <= req_num[6:2];
      wr_be <= req_be;
      wr_data <= req_wdata;
      wr_nat <= req_nat;
      state_sel <= req_sel;
      state_read <= !req_kind[0];
      for (int b = 0; b < 4; b++) begin
        state_wdata[8*b +: 8] <= req_be[b] ? req_wdata[8*b +: 8] : state_value(req_sel)[8*b +: 8];
      end
    end
  end

  // capture the answer
  always_ff @(posedge clk) begin
    if (phase == PHASE_READ_OUT) begin
      ack_rdata <= port0_data[bank];
      ack_nat <= port0_nat[bank];
    end else if (phase == PHASE_STATE && state_read) begin
      ack_rdata <= {32'd0, state_value(state_sel)};
      ack_nat <= 1'b0;
    end
  end

endmodule
