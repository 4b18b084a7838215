// Register ring node
module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_data,
  input  logic        ack_sync,
  input  logic        core_reset_sync,
  input  logic [31:0] answer_data,
  input  logic        answer_address_error
);

  localparam logic [1:0] KIND_PASS = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_WRITE_STATUS = 2'd2;
  localparam logic [1:0] KIND_READ_STATUS = 2'd3;

  localparam logic [3:0] STATUS_DONE = 4'b0001;
  localparam logic [3:0] STATUS_RESET = 4'b0010;
  localparam logic [3:0] STATUS_ADDRESS = 4'b0100;
  localparam logic [3:0] STATUS_BUSY = 4'b1000;

  logic       synced;
  logic       in_valid;
  logic [7:0] in_data;
  logic [3:0] in_position;
  logic       packet_access;
  logic       packet_write;
  logic       is_head;
  logic       head_access;
  logic [5:0] hop;
  logic [7:0] head_new;
  logic       access_byte;
  logic [1:0] in_kind;
  logic [1:0] in_index;
  logic       request_point;
  logic       ready;
  logic       start;

  logic       stage_valid [4];
  logic [7:0] stage_data [4];
  logic [1:0] stage_kind [4];
  logic [1:0] stage_index [4];

  logic        returning;
  logic        answer_valid;
  logic [3:0]  answer_status;
  logic [31:0] answer_word;
  logic        refused;
  logic [3:0]  refusal;
  logic [3:0]  outcome;
  logic        data_done;
  logic [3:0]  slot_status;
  logic [7:0]  answer_byte;

  // take bytes only after an idle cycle seen out of reset
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      synced <= 1'b0;
      in_valid <= 1'b0;
      in_position <= 4'd0;
    end else begin
      synced <= synced | ~ring_in_valid;
      in_valid <= ring_in_valid & synced;
      if (!in_valid) begin
        in_position <= 4'd0;
      end else if (in_position != 4'd8) begin
        in_position <= in_position + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
  end

  // decode byte 0
  assign is_head = in_valid & (in_position == 4'd0);
  assign hop = in_data[5:0];
  assign head_access = in_data[6] ? in_data[7] : (hop == 6'd0);

  always_comb begin
    head_new = in_data;
    if (!in_data[6]) begin
      if (hop == 6'd0) begin
        head_new[5:0] = 6'd63;
      end else if (hop != 6'd63) begin
        head_new[5:0] = hop - 6'd1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      packet_access <= 1'b0;
      packet_write <= 1'b0;
    end else if (is_head) begin
      packet_access <= head_access;
      packet_write <= in_data[7];
    end
  end

  // tag the bytes that carry an answer
  assign access_byte = in_valid & packet_access & (in_position != 4'd0) & (in_position < 4'd8);
  assign in_index = in_position[1:0] + 2'd1;

  always_comb begin
    in_kind = KIND_PASS;
    if (access_byte) begin
      if (in_position == 4'd7) begin
        in_kind = packet_write ? KIND_WRITE_STATUS : KIND_READ_STATUS;
      end else if (!packet_write && in_position >= 4'd3) begin
        in_kind = KIND_DATA;
      end
    end
  end

  assign request_point = in_valid & packet_access &
                         (packet_write ? (in_position == 4'd6) : (in_position == 4'd2));

  // delay line
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      for (int i = 0; i < 4; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= in_valid;
      for (int i = 1; i < 4; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    stage_data[0] <= is_head ? head_new : in_data;
    stage_kind[0] <= in_kind;
    stage_index[0] <= in_index;
    for (int i = 1; i < 4; i++) begin
      stage_data[i] <= stage_data[i-1];
      stage_kind[i] <= stage_kind[i-1];
      stage_index[i] <= stage_index[i-1];
    end
  end

  // handshake into the core domain
  assign ready = ~req & (~returning | (~ack_sync & ~core_reset_sync));
  assign start = request_point & ready & ~core_reset_sync;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      req <= 1'b0;
      returning <= 1'b1;
      answer_valid <= 1'b0;
      answer_status <= 4'd0;
      refused <= 1'b0;
      refusal <= 4'd0;
    end else begin
      if (req & ack_sync) begin
        req <= 1'b0;
        returning <= 1'b1;
        answer_valid <= 1'b1;
        answer_status <= answer_address_error ? (STATUS_DONE | STATUS_ADDRESS) : STATUS_DONE;
      end else if (req & core_reset_sync) begin
        req <= 1'b0;
        returning <= 1'b1;
        answer_valid <= 1'b1;
        answer_status <= STATUS_RESET;
      end else if (returning & ~ack_sync & ~core_reset_sync) begin
        returning <= 1'b0;
      end
      if (request_point) begin
        if (core_reset_sync) begin
          refused <= 1'b1;
          refusal <= STATUS_RESET;
        end else if (!ready) begin
          refused <= 1'b1;
          refusal <= STATUS_BUSY;
        end else begin
          refused <= 1'b0;
          req <= 1'b1;
          returning <= 1'b0;
          answer_valid <= 1'b0;
        end
      end
    end
  end

  // These registers have no reset, so that a ring reset never changes the
  // data under a request that the core may still see.
  always_ff @(posedge clk_ring) begin
    if (start) begin
      req_write <= packet_write;
      req_address <= packet_write ? {ring_out_data, stage_data[3]} : {stage_data[0], in_data};
      req_data <= {stage_data[2], stage_data[1], stage_data[0], in_data};
    end
    if (req & ack_sync) begin
      answer_word <= answer_data;
    end
  end

  // put the answer into the packet
  assign outcome = refused ? refusal : (answer_valid ? answer_status : STATUS_BUSY);
  assign data_done = (stage_index[3] == 2'd0) ? outcome[0] : slot_status[0];

  always_comb begin
    case (stage_index[3])
      2'd0: answer_byte = answer_word[31:24];
      2'd1: answer_byte = answer_word[23:16];
      2'd2: answer_byte = answer_word[15:8];
      default: answer_byte = answer_word[7:0];
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      slot_status <= 4'd0;
    end else begin
      ring_out_valid <= stage_valid[3];
      if (stage_valid[3]) begin
        case (stage_kind[3])
          KIND_DATA: ring_out_data <= data_done ? answer_byte : stage_data[3];
          KIND_WRITE_STATUS: ring_out_data <= stage_data[3] | {4'd0, outcome};
          KIND_READ_STATUS: ring_out_data <= stage_data[3] | {4'd0, slot_status};
          default: ring_out_data <= stage_data[3];
        endcase
        if (stage_kind[3] == KIND_DATA && stage_index[3] == 2'd0) begin
          slot_status <= outcome;
        end
      end
    end
  end

endmodule
