// ----------------------------------------------------------------------------
// cgw_decoder.sv : inbound header registers and field decode
// ----------------------------------------------------------------------------

module cgw_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_req_valid,
  input  logic [63:0] in_req_header,
  input  logic        in_req_has_data,
  input  logic [5:0]  in_req_slot,
  output logic        in_req_pop,
  output logic        in_req_skip,
  output logic        in_req_rewind,
  output logic        in_req_released,

  input  logic        in_rsp_valid,
  input  logic [63:0] in_rsp_header,
  input  logic        in_rsp_has_data,
  input  logic [5:0]  in_rsp_slot,
  output logic        in_rsp_pop,

  input  logic        pop_slot,
  input  logic        fire_slot,
  input  logic        response_room,
  input  logic        request_take,
  input  logic        response_allow,

  output logic        granule_release,

  output logic        request_valid,
  output logic        request_retry,
  output logic        request_retry_fire,
  output logic [3:0]  request_op,
  output logic        request_error,
  output logic [3:0]  request_pe,
  output logic [7:0]  request_tid,
  output logic [28:0] request_line,
  output logic        request_has_data,
  output logic [5:0]  request_slot,

  output logic        response_valid,
  output logic [1:0]  response_type,
  output logic [3:0]  response_pe,
  output logic [7:0]  response_tid,
  output logic        response_has_data,
  output logic [5:0]  response_slot
);

  // --------------------------------------------------------------------------
  // Request operation codes
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_READ_HOME        = 4'd0;
  localparam logic [3:0] OP_READ_TO_OWN_HOME = 4'd1;
  localparam logic [3:0] OP_IO_READ_HOME     = 4'd2;
  localparam logic [3:0] OP_DKILL_HOME       = 4'd3;
  localparam logic [3:0] OP_FLUSH            = 4'd4;
  localparam logic [3:0] OP_CASTOUT          = 4'd5;
  localparam logic [3:0] OP_FLUSH_DATA       = 4'd6;
  localparam logic [3:0] OP_READ_OWNER       = 4'd8;
  localparam logic [3:0] OP_READ_TO_OWN_OWNER = 4'd9;
  localparam logic [3:0] OP_IO_READ_OWNER    = 4'd10;
  localparam logic [3:0] OP_DKILL_SHARER     = 4'd11;
  localparam logic [3:0] OP_NONE             = 4'd15;

  // Response type codes
  localparam logic [1:0] RSP_DONE      = 2'd0;
  localparam logic [1:0] RSP_DATA_ONLY = 2'd1;
  localparam logic [1:0] RSP_RETRY     = 2'd2;
  localparam logic [1:0] RSP_ERROR     = 2'd3;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  function automatic logic [3:0] request_code(input logic [11:0] kind);
    request_code = OP_NONE;
    case (kind[11:8])
      4'd1: begin
        case (kind[7:4])
          4'd0:    request_code = OP_READ_OWNER;
          4'd1:    request_code = OP_READ_TO_OWN_OWNER;
          4'd2:    request_code = OP_IO_READ_OWNER;
          default: request_code = OP_NONE;
        endcase
      end
      4'd2: begin
        case (kind[7:4])
          4'd0:    request_code = OP_READ_HOME;
          4'd1:    request_code = OP_READ_TO_OWN_HOME;
          4'd2:    request_code = OP_IO_READ_HOME;
          4'd3:    request_code = OP_DKILL_HOME;
          4'd9:    request_code = OP_FLUSH;
          4'd11:   request_code = OP_DKILL_SHARER;
          default: request_code = OP_NONE;
        endcase
      end
      4'd5: begin
        case (kind[7:4])
          4'd0:    request_code = OP_CASTOUT;
          4'd1:    request_code = OP_FLUSH_DATA;
          default: request_code = OP_NONE;
        endcase
      end
      default: request_code = OP_NONE;
    endcase
  endfunction

  // A header whose data flag disagrees with its type is dropped like an unknown type
  logic [3:0] head_op;
  logic       head_needs_data;
  logic       head_error;

  assign head_op         = request_code(in_req_header[63:52]);
  assign head_needs_data = (head_op == OP_CASTOUT) | (head_op == OP_FLUSH_DATA);
  assign head_error      = (head_op == OP_NONE) | (head_needs_data != in_req_has_data);

  // --------------------------------------------------------------------------
  // Request lane walk
  // --------------------------------------------------------------------------
  // Without room for a RETRY the headers wait in the inbound request lane,
  // but each request with data in it is answered RETRY at once and its
  // granule released, so that no granule waits for outbound space. A full
  // inbound buffer would otherwise hold off the responses of a peer gateway
  // that waits for this one. The lane's look pointer walks ahead of its
  // commit pointer to reach them and is rewound once there is room.
  logic [3:0] lane_ahead;
  logic [3:0] lane_released;
  logic [3:0] lane_ahead_next;
  logic [3:0] lane_released_next;
  logic       lane_started;
  logic       request_load;
  logic       request_leave;

  assign in_req_skip     = in_req_valid & pop_slot & ~response_room;
  assign in_req_rewind   = ~lane_started | (pop_slot & response_room & (lane_ahead != 4'd0));
  assign granule_release = in_req_skip & in_req_has_data & ~in_req_released;

  // Counted from the commit pointer: the entries that the look pointer has
  // passed, and those whose granules are released
  always_comb begin
    lane_ahead_next    = lane_ahead;
    lane_released_next = lane_released;
    if (in_req_skip) begin
      lane_ahead_next = lane_ahead + 4'd1;
      if (!in_req_released) begin
        lane_released_next = lane_released + 4'd1;
      end
    end else if (in_req_rewind) begin
      lane_ahead_next = '0;
    end else if (request_load && in_req_released) begin
      lane_released_next = lane_released - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_started    <= 1'b0;
      lane_ahead      <= '0;
      lane_released   <= '0;
      in_req_released <= 1'b0;
    end else begin
      lane_started    <= 1'b1;
      lane_ahead      <= lane_ahead_next;
      lane_released   <= lane_released_next;
      in_req_released <= lane_ahead_next < lane_released_next;
    end
  end

  // --------------------------------------------------------------------------
  // Request decode register
  // --------------------------------------------------------------------------
  // A request whose granule was released on the walk takes the RETRY path
  // of stage M without a match, unless it is malformed and dropped.
  logic [11:0] request_kind;
  logic [7:0]  request_tid_q;
  logic [28:0] request_line_q;
  logic        head_retry;

  assign head_retry         = in_req_released & in_req_has_data & ~head_error;
  assign request_retry_fire = request_retry & fire_slot;
  assign request_leave      = request_take | request_retry_fire;
  assign request_load       = in_req_valid & pop_slot & response_room & (lane_ahead == 4'd0) &
                              (~(request_valid | request_retry) | request_leave);
  assign in_req_pop         = request_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_retry <= 1'b0;
    end else if (request_load) begin
      request_valid <= ~head_retry;
      request_retry <= head_retry;
    end else if (request_leave) begin
      request_valid <= 1'b0;
      request_retry <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_kind     <= in_req_header[63:52];
      request_tid_q    <= in_req_header[43:36];
      request_line_q   <= in_req_header[28:0];
      request_error    <= head_error;
      request_has_data <= in_req_has_data & ~in_req_released;
      request_slot     <= in_req_slot;
    end
  end

  assign request_op   = request_code(request_kind);
  assign request_pe   = request_kind[3:0];
  assign request_tid  = request_tid_q;
  assign request_line = request_line_q;

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------
  logic [11:0] response_kind;
  logic [7:0]  response_tid_q;
  logic        response_load;

  assign response_load = in_rsp_valid & response_allow;
  assign in_rsp_pop    = response_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_load;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_kind     <= in_rsp_header[63:52];
      response_tid_q    <= in_rsp_header[43:36];
      response_has_data <= in_rsp_has_data;
      response_slot     <= in_rsp_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Response fields
  // --------------------------------------------------------------------------
  logic [3:0] response_ftype;
  logic [3:0] response_ttype;

  assign response_ftype = response_kind[11:8];
  assign response_ttype = response_kind[7:4];
  assign response_pe    = response_kind[3:0];
  assign response_tid   = response_tid_q;

  always_comb begin
    response_type = RSP_ERROR;
    if (response_ftype == 4'd13) begin
      case (response_ttype)
        4'd0:    response_type = response_has_data ? RSP_ERROR : RSP_DONE;
        4'd2:    response_type = response_has_data ? RSP_DATA_ONLY : RSP_ERROR;
        4'd3:    response_type = response_has_data ? RSP_ERROR : RSP_RETRY;
        default: response_type = RSP_ERROR;
      endcase
    end
  end

endmodule
