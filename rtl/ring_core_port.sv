// Ring handshake, core side
module ring_core_port (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        req_sync,
  input  logic        req_write,
  input  logic [15:0] req_address,
  input  logic [31:0] req_data,
  output logic        ack,
  output logic [31:0] answer_data,
  output logic        answer_address_error,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        read_address_error
);

  typedef enum logic [2:0] {
    WAIT_LOW = 3'd0,
    IDLE     = 3'd1,
    ACCESS   = 3'd2,
    COMMIT   = 3'd3,
    ANSWER   = 3'd4
  } state_t;

  state_t state;

  // A request already high when the reset ends is ignored until it has
  // been seen low, so that the reset never replays an access.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state <= WAIT_LOW;
      ack <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= COMMIT;
        end
        COMMIT: begin
          state <= ANSWER;
          ack <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign access = (state == ACCESS);

  // load the held request
  always_ff @(posedge clk_core) begin
    if (state == IDLE && req_sync) begin
      access_write <= req_write;
      access_address <= req_address;
      access_data <= req_data;
    end
  end

  // The answer has no reset and stays as it is through a core reset,
  // because the ring node may still be loading it.
  always_ff @(posedge clk_core) begin
    if (access) begin
      answer_data <= read_data;
      answer_address_error <= read_address_error;
    end
  end

endmodule
