module receive_checker (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [255:0] pcs_rx_data,
  input  logic [3:0]   pcs_rx_ctrl,
  input  logic         pcs_rx_group,
  input  logic         pcs_rx_valid,

  input  logic         request_enable,
  input  logic         request_taken,
  output logic         request_waiting,
  output logic [7:0]   request_seq,

  output logic         rx_request_valid,
  output logic [7:0]   rx_request_seq,
  output logic [63:0]  rx_xon,

  output logic         cb_valid,
  output logic [255:0] cb_data,
  output logic [3:0]   cb_keep,
  output logic [3:0]   cb_sop,
  output logic [3:0]   cb_eop,
  output logic [23:0]  cb_channel,
  output logic [5:0]   cb_status,

  output logic         ev_rx_burst,
  output logic [2:0]   ev_rx_crc_errors,
  output logic         ev_rx_seq_error,
  output logic         ev_rx_payload_error,
  output logic [2:0]   ev_rx_framing_errors,
  output logic [2:0]   ev_req_crc_ignored
);

  import rtx_pkg::*;

  // cycle 0: input register
  logic         valid_1;
  logic [255:0] data_1;
  logic [3:0]   ctrl_1;
  logic         group_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= pcs_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_1 <= pcs_rx_data;
    ctrl_1 <= pcs_rx_ctrl;
    group_1 <= pcs_rx_group;
  end

  // cycle 1: crc24 data terms, control fields zeroed
  logic [255:0] crc_input;
  logic [95:0]  segment_crc_2;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      crc_input[64*k +: 64] = data_1[64*k +: 64];
      if (ctrl_1[k]) begin
        crc_input[64*k +: 24] = 24'h0;
      end
    end
  end

  crc24_beat #(
    .REGISTER_OUTPUT (1'b0)
  ) u_crc24_beat (
    .clk     (clk),
    .rst     (rst),
    .advance (valid_1),
    .data    (crc_input),
    .ctrl    (ctrl_1),
    .crc     (segment_crc_2)
  );

  // cycle 1: lane group order
  logic last_group;
  logic group_error;

  // the first beat after reset must be group 0
  always_ff @(posedge clk) begin
    if (rst) begin
      last_group <= 1'b1;
    end else if (valid_1) begin
      last_group <= group_1;
    end
  end

  assign group_error = valid_1 & (group_1 == last_group);

  // cycle 1: prbs31 rule per word
  logic [30:0] tail;
  logic        tail_data;
  logic [3:0]  payload_break;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_data <= 1'b0;
    end else if (valid_1) begin
      tail_data <= ~ctrl_1[3];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      tail <= data_1[192 +: 31];
    end
  end

  // bit j of a word must equal the xor of chain bits j+28 and j+31, sent 28 and 31 bits before it
  always_comb begin
    logic [94:0] chain;
    logic [63:0] rule;
    logic        previous_data;
    for (int k = 0; k < 4; k++) begin
      if (k == 0) begin
        chain = {tail, data_1[63:0]};
        previous_data = tail_data;
      end else begin
        chain = {data_1[64*(k-1) +: 31], data_1[64*k +: 64]};
        previous_data = ~ctrl_1[k-1];
      end
      for (int j = 0; j < 64; j++) begin
        rule[j] = chain[j] ^ chain[j+28] ^ chain[j+31];
      end
      payload_break[k] = (|rule[32:0]) | (previous_data & (|rule[63:33]));
    end
  end

  // cycle 1: request candidates
  logic [3:0] request_candidate;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      request_candidate[k] = valid_1 & ctrl_1[k] & data_1[64*k + CW_REQUEST] & ~data_1[64*k + CW_SOP];
    end
  end

  // cycle 1 to 2 registers
  logic         valid_2;
  logic [255:0] data_2;
  logic [3:0]   ctrl_2;
  logic         group_error_2;
  logic [3:0]   payload_break_2;
  logic [3:0]   request_candidate_2;
  logic         data_2_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      request_candidate_2 <= 4'h0;
    end else begin
      valid_2 <= valid_1;
      request_candidate_2 <= request_candidate;
    end
  end

  always_ff @(posedge clk) begin
    ctrl_2 <= ctrl_1;
    group_error_2 <= group_error;
    payload_break_2 <= payload_break;
  end

  clock_gate u_data_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (test_enable),
    .gated_clk   (data_2_clock)
  );

  always_ff @(posedge data_2_clock) begin
    data_2 <= data_1;
  end

  // cycle 2: crc24 verdicts and requests from the device
  logic [3:0] crc_good;
  logic [3:0] request_hit;
  logic [7:0] request_hit_seq;

  always_comb begin
    request_hit_seq = data_2[CW_SEQ_LSB +: 8];
    for (int k = 0; k < 4; k++) begin
      crc_good[k] = segment_crc_2[24*k +: 24] == data_2[64*k +: 24];
      request_hit[k] = request_candidate_2[k] & crc_good[k];
      if (request_hit[k]) begin
        request_hit_seq = data_2[64*k + CW_SEQ_LSB +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_request_valid <= 1'b0;
    end else begin
      rx_request_valid <= |request_hit;
    end
  end

  logic request_seq_clk;

  clock_gate u_request_seq_gate (
    .clk         (clk),
    .enable      (|request_hit),
    .test_enable (test_enable),
    .gated_clk   (request_seq_clk)
  );

  always_ff @(posedge request_seq_clk) begin
    rx_request_seq <= request_hit_seq;
  end

  // cycle 2 to 3 registers
  logic         valid_3;
  logic [255:0] data_3;
  logic [3:0]   ctrl_3;
  logic [3:0]   crc_good_3;
  logic         group_error_3;
  logic [3:0]   payload_break_3;
  logic         data_3_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    ctrl_3 <= ctrl_2;
    crc_good_3 <= crc_good;
    group_error_3 <= group_error_2;
    payload_break_3 <= payload_break_2;
  end

  clock_gate u_data_3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (test_enable),
    .gated_clk   (data_3_clock)
  );

  always_ff @(posedge data_3_clock) begin
    data_3 <= data_2;
  end

  // cycle 3: bursts, sequence, calendar and capture flags in word order
  logic       burst_open;
  logic [7:0] burst_seq;
  logic [5:0] burst_channel;
  logic       burst_payload_error;
  logic [7:0] expected_seq;
  logic       seq_known;
  logic [1:0] page;
  logic       capture_clock;

  logic        open_next;
  logic [7:0]  seq_next;
  logic [5:0]  channel_next;
  logic        payload_error_next;
  logic [7:0]  expected_next;
  logic        known_next;
  logic [1:0]  page_next;
  logic [3:0]  calendar_write;
  logic [15:0] calendar_value [4];

  logic [3:0]  keep;
  logic [3:0]  starts;
  logic [3:0]  ends;
  logic [23:0] channels;
  logic [3:0]  crc_status;
  logic        seq_status;
  logic        payload_status;
  logic [2:0]  crc_errors;
  logic [2:0]  framing_errors;
  logic [2:0]  crc_ignored;
  logic        burst_received;
  logic        burst_payload_failed;
  logic        raise;
  logic [7:0]  raise_seq;

  always_comb begin
    logic [63:0] word;

    open_next = burst_open;
    seq_next = burst_seq;
    channel_next = burst_channel;
    payload_error_next = burst_payload_error;
    expected_next = expected_seq;
    known_next = seq_known;
    page_next = page;
    calendar_write = 4'h0;
    for (int p = 0; p < 4; p++) begin
      calendar_value[p] = 16'h0;
    end

    keep = 4'h0;
    starts = 4'h0;
    ends = 4'h0;
    channels = 24'h0;
    crc_status = 4'h0;
    seq_status = 1'b0;
    payload_status = 1'b0;
    crc_errors = 3'h0;
    framing_errors = {2'b0, group_error_3};
    crc_ignored = 3'h0;
    burst_received = 1'b0;
    burst_payload_failed = 1'b0;
    raise = 1'b0;
    raise_seq = 8'h0;

    for (int k = 0; k < 4; k++) begin
      word = data_3[64*k +: 64];

      if (!ctrl_3[k]) begin
        // payload word or stray data word
        if (open_next) begin
          keep[k] = 1'b1;
          channels[6*k +: 6] = channel_next;
          if (payload_break_3[k]) begin
            payload_error_next = 1'b1;
            payload_status = 1'b1;
          end
        end else begin
          framing_errors = framing_errors + 3'd1;
        end
      end else begin
        // crc24 result
        if (!crc_good_3[k]) begin
          crc_status[k] = 1'b1;
          crc_errors = crc_errors + 3'd1;
          if (word[CW_REQUEST]) begin
            crc_ignored = crc_ignored + 3'd1;
          end
        end

        // calendar page
        if (crc_good_3[k] && word[CW_RESET_CALENDAR]) begin
          page_next = 2'd0;
        end
        // select each page by a constant index. a part-select at page_next is flattened
        // into a select at a negative offset, which the simulator reads as offset 0
        for (int p = 0; p < 4; p++) begin
          if (crc_good_3[k] && page_next == 2'(p)) begin
            calendar_write[p] = 1'b1;
            calendar_value[p] = word[CW_CALENDAR_LSB +: 16];
          end
        end
        page_next = page_next + 2'd1;

        // any control word ends an open burst
        if (open_next) begin
          ends[k] = 1'b1;
          channels[6*k +: 6] = channel_next;
          if (crc_good_3[k] && !word[CW_EOP]) begin
            framing_errors = framing_errors + 3'd1;
          end
          if (payload_error_next) begin
            burst_payload_failed = 1'b1;
          end
          if (crc_good_3[k] && word[CW_EOP] && !payload_error_next) begin
            burst_received = 1'b1;
          end else if (!raise) begin
            raise = 1'b1;
            raise_seq = seq_next;
          end
          open_next = 1'b0;
        end

        // burst start
        if (crc_good_3[k] && word[CW_SOP]) begin
          starts[k] = 1'b1;
          channels[6*k +: 6] = word[CW_CHANNEL_LSB +: 6];
          if (known_next && word[CW_SEQ_LSB +: 8] != expected_next) begin
            seq_status = 1'b1;
            if (!raise) begin
              raise = 1'b1;
              raise_seq = expected_next;
            end
          end
          expected_next = word[CW_SEQ_LSB +: 8] + 8'd1;
          known_next = 1'b1;
          open_next = 1'b1;
          seq_next = word[CW_SEQ_LSB +: 8];
          channel_next = word[CW_CHANNEL_LSB +: 6];
          payload_error_next = 1'b0;
        end
      end
    end
  end

  // cycle 3: state
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_open <= 1'b0;
      seq_known <= 1'b0;
      page <= 2'd0;
    end else if (valid_3) begin
      burst_open <= open_next;
      seq_known <= known_next;
      page <= page_next;
    end
  end

  // one gated clock per calendar page
  for (genvar p = 0; p < 4; p++) begin : g_page
    logic        page_clk;
    logic [15:0] xon;

    clock_gate u_page_gate (
      .clk         (clk),
      .enable      (rst | (valid_3 & calendar_write[p])),
      .test_enable (test_enable),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
      if (rst) begin
        xon <= '1;
      end else begin
        xon <= calendar_value[p];
      end
    end

    assign rx_xon[16*p +: 16] = xon;
  end

  always_ff @(posedge capture_clock) begin
    burst_seq <= seq_next;
    burst_channel <= channel_next;
    burst_payload_error <= payload_error_next;
    expected_seq <= expected_next;
  end

  // requests toward the device, one waiting at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      request_waiting <= 1'b0;
    end else if (request_taken) begin
      request_waiting <= 1'b0;
    end else if (valid_3 && request_enable && raise) begin
      request_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_waiting && valid_3 && request_enable && raise) begin
      request_seq <= raise_seq;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst || !valid_3) begin
      ev_rx_burst <= 1'b0;
      ev_rx_crc_errors <= 3'h0;
      ev_rx_seq_error <= 1'b0;
      ev_rx_payload_error <= 1'b0;
      ev_rx_framing_errors <= 3'h0;
      ev_req_crc_ignored <= 3'h0;
    end else begin
      ev_rx_burst <= burst_received;
      ev_rx_crc_errors <= crc_errors;
      ev_rx_seq_error <= seq_status;
      ev_rx_payload_error <= burst_payload_failed;
      ev_rx_framing_errors <= framing_errors;
      ev_req_crc_ignored <= crc_ignored;
    end
  end

  // capture beat
  always_ff @(posedge clk) begin
    if (rst) begin
      cb_valid <= 1'b0;
    end else begin
      cb_valid <= valid_3 & (|keep | |starts | |ends);
    end
  end

  always_ff @(posedge clk) begin
    cb_keep <= keep;
    cb_sop <= starts;
    cb_eop <= ends;
    cb_channel <= channels;
    cb_status <= {payload_status, seq_status, crc_status};
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    cb_data <= data_3;
  end

endmodule
