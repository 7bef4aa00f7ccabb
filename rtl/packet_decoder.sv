// Host packet decoder that turns received packets into requests, in order, one at a time.
module packet_decoder
  import hist_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RECEIVE FIFO
  input  logic        read_valid,
  input  logic        read_last,
  input  logic [15:0] read_data,
  output logic        read_ready,

  // REQUESTS
  output logic        request_valid,
  output request_t    request,
  input  logic        request_ready
);

  typedef enum logic [1:0] {
    HEADER,
    BODY,
    DISCARD,
    HOLD
  } state_t;

  state_t        state;
  request_kind_t kind;
  logic [3:0]    status;
  logic [11:0]   address;
  logic [3:0]    length;
  logic [3:0]    word_count;
  logic [127:0]  body;
  logic          word;

  // HEADER DECODE
  logic [3:0]    header_type;
  logic [3:0]    header_length;
  request_kind_t header_kind;
  logic [11:0]   header_address;

  assign header_type = read_data[15:12];

  always_comb begin
    header_kind = REQ_ERROR;
    header_length = 4'd0;
    header_address = read_data[11:0];
    case (header_type)
      PKT_REG_WRITE: begin
        header_kind = REQ_REG_WRITE;
        header_length = 4'd2;
      end
      PKT_REG_READ: begin
        header_kind = REQ_REG_READ;
        header_length = 4'd1;
      end
      PKT_TRACK_WRITE: begin
        header_kind = REQ_TRACK_WRITE;
        header_length = 4'd9;
        header_address = {2'b00, read_data[9:0]};
      end
      PKT_TRACK_READ: begin
        header_kind = REQ_TRACK_READ;
        header_length = 4'd1;
        header_address = {2'b00, read_data[9:0]};
      end
      default: begin
        header_kind = REQ_ERROR;
        header_length = 4'd0;
      end
    endcase
  end

  // WORDS
  assign read_ready = state != HOLD;
  assign word = read_valid && read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      kind <= REQ_ERROR;
      status <= STATUS_OK;
      address <= '0;
      length <= '0;
      word_count <= '0;
    end else begin
      case (state)
        HEADER: begin
          if (word) begin
            kind <= header_kind;
            address <= header_address;
            length <= header_length;
            word_count <= 4'd1;
            status <= STATUS_OK;
            if (header_length == 4'd0) begin
              status <= STATUS_BAD_TYPE;
              state <= read_last ? HOLD : DISCARD;
            end else if (header_length == 4'd1) begin
              status <= read_last ? STATUS_OK : STATUS_BAD_LENGTH;
              state <= read_last ? HOLD : DISCARD;
            end else if (read_last) begin
              status <= STATUS_BAD_LENGTH;
              state <= HOLD;
            end else begin
              state <= BODY;
            end
          end
        end

        BODY: begin
          if (word) begin
            word_count <= word_count + 1'b1;
            if (read_last) begin
              status <= word_count == length - 1'b1 ? STATUS_OK : STATUS_BAD_LENGTH;
              state <= HOLD;
            end else if (word_count == length - 1'b1) begin
              status <= STATUS_BAD_LENGTH;
              state <= DISCARD;
            end
          end
        end

        DISCARD: begin
          if (word && read_last) begin
            state <= HOLD;
          end
        end

        HOLD: begin
          if (request_ready) begin
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // BODY REGISTER
  // Body words shift in from the top, so the first record word ends in bits [15:0] and the data word
  // of a register write in bits [127:112].
  logic body_clk;

  clock_gate u_body_gate (
    .clk       (clk),
    .enable    (word && state == BODY),
    .scan_en   (scan_en),
    .gated_clk (body_clk)
  );

  always_ff @(posedge body_clk) begin
    body <= {read_data, body[127:16]};
  end

  // REQUEST
  assign request_valid = state == HOLD;
  assign request.kind = status == STATUS_OK ? kind : REQ_ERROR;
  assign request.status = status;
  assign request.address = address;
  assign request.data = body[127:112];
  assign request.record = body;

endmodule
