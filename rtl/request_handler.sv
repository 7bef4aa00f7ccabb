// Host request sequencer that runs one request at a time and answers in request order.
module request_handler
  import hist_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REQUESTS
  input  logic         request_valid,
  input  request_t     request,
  output logic         request_ready,

  // REGISTER FILE
  output logic         register_valid,
  output logic         register_write,
  output logic [11:0]  register_address,
  output logic [15:0]  register_write_data,
  input  logic         register_done,
  input  logic [3:0]   register_status,
  input  logic [15:0]  register_read_data,
  output logic         bad_packet,

  // TRACK TABLE
  output logic         track_valid,
  output logic         track_write,
  output logic [9:0]   track_index,
  output logic [127:0] track_record,
  input  logic         track_grant,
  input  logic         track_refused,
  input  logic         track_data_valid,
  input  logic [127:0] track_data,

  // ANSWERS
  output logic         response_valid,
  output response_t    response,
  input  logic         response_ready
);

  typedef enum logic [2:0] {
    IDLE,
    REGISTER,
    TRACK,
    TRACK_DATA,
    RESPOND
  } state_t;

  state_t state;
  logic   register_request;
  logic   track_request;
  logic   finish;

  assign register_request = request.kind == REQ_REG_WRITE || request.kind == REQ_REG_READ;
  assign track_request = request.kind == REQ_TRACK_WRITE || request.kind == REQ_TRACK_READ;

  // DISPATCH
  assign register_valid = state == IDLE && request_valid && register_request;
  assign register_write = request.kind == REQ_REG_WRITE;
  assign register_address = request.address;
  assign register_write_data = request.data;

  assign track_valid = state == TRACK;
  assign track_write = request.kind == REQ_TRACK_WRITE;
  assign track_index = request.address[9:0];
  assign track_record = request.record;

  assign bad_packet = state == IDLE && request_valid && request.kind == REQ_ERROR;

  // COMPLETION
  // The request stays with the decoder until it is done, because the decoder's body register holds
  // the record of a track write.
  assign finish = (state == REGISTER && register_done)
               || (state == TRACK && track_grant && track_write)
               || (state == TRACK_DATA && track_data_valid)
               || bad_packet;
  assign request_ready = finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (bad_packet) begin
            state <= RESPOND;
          end else if (register_valid) begin
            state <= REGISTER;
          end else if (request_valid && track_request) begin
            state <= TRACK;
          end
        end

        REGISTER: begin
          if (register_done) begin
            state <= RESPOND;
          end
        end

        TRACK: begin
          if (track_grant) begin
            state <= track_write ? RESPOND : TRACK_DATA;
          end
        end

        TRACK_DATA: begin
          if (track_data_valid) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (response_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ANSWER REGISTER
  request_kind_t answer_kind;
  logic [3:0]    answer_status;
  logic [11:0]   answer_address;
  logic [15:0]   answer_data;
  logic [127:0]  answer_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_kind <= REQ_ERROR;
      answer_status <= STATUS_OK;
      answer_address <= '0;
      answer_data <= '0;
    end else if (finish) begin
      answer_kind <= request.kind;
      answer_address <= request.address;
      answer_data <= state == REGISTER ? register_read_data : 16'd0;
      if (state == REGISTER) begin
        answer_status <= register_status;
      end else if (state == TRACK) begin
        answer_status <= track_refused ? STATUS_REFUSED : STATUS_OK;
      end else if (state == TRACK_DATA) begin
        answer_status <= STATUS_OK;
      end else begin
        answer_status <= request.status;
      end
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (state == TRACK_DATA && track_data_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    answer_record <= track_data;
  end

  assign response_valid = state == RESPOND;
  assign response.kind = answer_kind;
  assign response.status = answer_status;
  assign response.address = answer_address;
  assign response.data = answer_data;
  assign response.record = answer_record;

endmodule
