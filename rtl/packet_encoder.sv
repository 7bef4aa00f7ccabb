// Host packet encoder that writes answers and track reports, in turn, into the transmit FIFO.
module packet_encoder
  import hist_pkg::*;
#(
  parameter int ADDR_BITS = 4,
  parameter int SLOTS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 queue_rst_n,          // clk, core reset alone

  // DELIVERY ON HOST_TX
  input  logic                 host_clk,
  input  logic                 delivery_rst_n,       // host_clk, core reset alone
  input  logic                 transmit_rst_n,       // host_clk, transmit reader
  input  logic                 transmit_enable,      // host_clk, the link runs
  input  logic                 transmit_valid,
  input  logic                 transmit_ready,
  input  logic                 transmit_last,
  input  logic [3:0]           transmit_type,        // type field of the word on host_tx

  // ANSWERS
  input  logic                 response_valid,
  input  response_t            response,
  output logic                 response_ready,

  // REPORT QUEUE
  input  logic [1:0]           report_head,
  input  logic [2:0]           report_count,
  input  report_t [SLOTS-1:0]  report_entry,
  input  logic [SLOTS-1:0]     report_ready,
  input  logic [SLOTS-1:0]     report_void,
  output logic                 report_pop,
  output logic                 report_sent,

  // TRANSMIT FIFO
  output logic                 write_valid,
  output logic                 write_last,
  output logic [15:0]          write_data,
  input  logic [ADDR_BITS:0]   write_pointer,
  input  logic [ADDR_BITS:0]   write_read_pointer
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int POINTER_BITS = ADDR_BITS + 1;

  // DELIVERY
  // A report is delivered at the host_clk edge at which its last word moves. That edge is counted in
  // host_clk by registers that only the core reset clears, so a host reset just after it loses nothing.
  // Only a packet started while the link runs counts, since the packet finished after a core reset
  // belongs to the queue that the reset emptied.
  logic       transmit_moved;
  logic       transmit_at_header;
  logic       transmit_in_report;
  logic       delivered;
  logic [1:0] delivered_count;
  logic [1:0] delivered_next;
  logic [1:0] delivered_gray;

  assign transmit_moved = transmit_valid && transmit_ready;
  assign delivered = transmit_moved && transmit_last && !transmit_at_header && transmit_in_report
                     && transmit_enable;
  assign delivered_next = delivered_count + 1'b1;

  always_ff @(posedge host_clk or negedge transmit_rst_n) begin
    if (!transmit_rst_n) begin
      transmit_at_header <= 1'b1;
      transmit_in_report <= 1'b0;
    end else if (transmit_moved) begin
      transmit_at_header <= transmit_last;
      if (transmit_at_header) begin
        transmit_in_report <= transmit_type == PKT_REPORT;
      end
    end
  end

  always_ff @(posedge host_clk or negedge delivery_rst_n) begin
    if (!delivery_rst_n) begin
      delivered_count <= '0;
      delivered_gray <= '0;
    end else if (delivered) begin
      delivered_count <= delivered_next;
      delivered_gray <= delivered_next ^ (delivered_next >> 1);
    end
  end

  // DELIVERIES INTO CLK
  logic [1:0] delivered_gray_sync;
  logic [1:0] delivered_sync;
  logic [1:0] popped_count;
  logic       report_delivered;

  sync_2ff #(.WIDTH(2)) u_delivered_sync (
    .clk      (clk),
    .rst_n    (queue_rst_n),
    .data_in  (delivered_gray),
    .data_out (delivered_gray_sync)
  );

  assign delivered_sync = {delivered_gray_sync[1], delivered_gray_sync[1] ^ delivered_gray_sync[0]};
  assign report_delivered = delivered_sync != popped_count;

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      popped_count <= '0;
    end else begin
      popped_count <= popped_count + 2'(report_delivered);
    end
  end

  // REPORTS IN FLIGHT
  // A report leaves the queue only once it is delivered, so a host reset, which empties the FIFO,
  // loses none. sent_offset counts the reports written but not yet delivered.
  logic [2:0] sent_offset;
  logic [1:0] report_index;
  logic       report_waiting;
  logic       void_at_head;

  assign report_index = report_head + 2'(sent_offset);
  assign report_waiting = sent_offset < report_count && report_ready[report_index];
  assign void_at_head = sent_offset == 3'd0 && report_count != 3'd0 && report_void[report_head];
  assign report_pop = report_delivered || void_at_head;
  assign report_sent = report_delivered;

  // PACKET IN PROGRESS
  logic       busy;
  logic       sending_report;
  logic       last_was_report;
  logic [3:0] word_index;
  logic [3:0] length;
  logic       start_report;
  logic       start_answer;
  logic       space;
  logic       word_done;
  logic       packet_done;
  logic [3:0] answer_length;

  always_comb begin
    case (response.kind)
      REQ_REG_WRITE: answer_length = 4'd2;
      REQ_REG_READ: answer_length = 4'd3;
      REQ_TRACK_WRITE: answer_length = 4'd2;
      REQ_TRACK_READ: answer_length = 4'd10;
      default: answer_length = 4'd1;
    endcase
  end

  assign start_report = !busy && report_waiting && (!response_valid || !last_was_report);
  assign start_answer = !busy && response_valid && !start_report;
  assign space = POINTER_BITS'(write_pointer - write_read_pointer) < POINTER_BITS'(DEPTH);
  assign word_done = busy && space;
  assign packet_done = word_done && word_index == length - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sending_report <= 1'b0;
      last_was_report <= 1'b0;
      word_index <= '0;
      length <= '0;
    end else begin
      if (start_report || start_answer) begin
        busy <= 1'b1;
        sending_report <= start_report;
        last_was_report <= start_report;
        word_index <= '0;
        length <= start_report ? 4'd13 : answer_length;
      end else if (packet_done) begin
        busy <= 1'b0;
      end else if (word_done) begin
        word_index <= word_index + 1'b1;
      end
    end
  end

  // A delivery can arrive while a host reset holds the encoder, with sent_offset already cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_offset <= '0;
    end else begin
      sent_offset <= sent_offset + 3'(packet_done && sending_report)
                     - 3'(report_delivered && sent_offset != 3'd0);
    end
  end

  assign response_ready = packet_done && !sending_report;

  // WORDS
  report_t    report;
  logic [3:0] answer_type;
  logic [15:0] answer_word;
  logic [15:0] report_word;

  assign report = report_entry[report_index];

  always_comb begin
    case (response.kind)
      REQ_REG_WRITE: answer_type = PKT_REG_ACK;
      REQ_REG_READ: answer_type = PKT_REG_DATA;
      REQ_TRACK_WRITE: answer_type = PKT_TRACK_ACK;
      REQ_TRACK_READ: answer_type = PKT_TRACK_DATA;
      default: answer_type = PKT_ERROR;
    endcase
  end

  always_comb begin
    case (word_index)
      4'd0: answer_word = {answer_type, response.status, 8'h00};
      4'd1: answer_word = {4'h0, response.address};
      4'd2: answer_word = response.kind == REQ_REG_READ ? response.data : response.record[15:0];
      4'd3: answer_word = response.record[31:16];
      4'd4: answer_word = response.record[47:32];
      4'd5: answer_word = response.record[63:48];
      4'd6: answer_word = response.record[79:64];
      4'd7: answer_word = response.record[95:80];
      4'd8: answer_word = response.record[111:96];
      default: answer_word = response.record[127:112];
    endcase
  end

  always_comb begin
    case (word_index)
      4'd0: report_word = {PKT_REPORT, report.flags, 8'h00};
      4'd1: report_word = {6'b000000, report.track};
      4'd2: report_word = report.gate_start;
      4'd3: report_word = {2'b00, report.peak_bin, 1'b0, report.exponent, 1'b0, report.exponent_next};
      4'd4: report_word = report.peak_count;
      4'd5: report_word = report.peak_left;
      4'd6: report_word = report.peak_right;
      4'd7: report_word = report.peak_floor;
      4'd8: report_word = {10'b0000000000, report.peak_total[21:16]};
      4'd9: report_word = report.peak_total[15:0];
      4'd10: report_word = report.range;
      4'd11: report_word = report.rate;
      default: report_word = report.shot;
    endcase
  end

  assign write_valid = word_done;
  assign write_last = packet_done;
  assign write_data = sending_report ? report_word : answer_word;

endmodule
