module lane_striper #(
  parameter int FAULT_ENTRIES = 16
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,

  input  logic                             pcs_tx_ready,
  output logic                             tx_advance,

  input  logic                             sel_beat,
  input  logic [255:0]                     sel_data,
  input  logic [3:0]                       sel_ctrl,
  input  logic [3:0]                       sel_to_idle,
  input  logic [3:0]                       sel_strip_start,
  input  logic [3:0]                       sel_strip_end,
  input  logic [3:0]                       sel_fresh_crc,

  input  logic [63:0]                      tx_calendar,
  input  logic                             request_waiting,
  input  logic [7:0]                       request_seq,
  output logic                             request_taken,

  input  logic                             fault_write,
  input  logic [$clog2(FAULT_ENTRIES)-1:0] fault_index,
  input  logic [1:0]                       fault_field,
  input  logic [31:0]                      fault_wdata,
  output logic [31:0]                      fault_rdata,

  output logic [255:0]                     pcs_tx_data,
  output logic [3:0]                       pcs_tx_ctrl,
  output logic                             pcs_tx_group,
  output logic                             pcs_tx_valid,

  output logic [2:0]                       ev_faults,
  output logic                             ev_req_sent
);

  import rtx_pkg::*;

  // crc24 from a zero state is linear in the word, so each of its bits is the parity of the word
  // under one column
  function automatic logic [23:0][63:0] crc_columns();
    logic [23:0][63:0] columns;
    logic [23:0]       single;
    for (int b = 0; b < 64; b++) begin
      single = crc24_word(24'd0, 64'd1 << b);
      for (int j = 0; j < 24; j++) begin
        columns[j][b] = single[j];
      end
    end
    return columns;
  endfunction

  localparam logic [23:0][63:0] CRC_COLUMNS = crc_columns();
  localparam logic [23:0] IDLE_CRC = crc24_word(CRC24_INIT, 64'd0);
  localparam logic [23:0] RESET_CALENDAR_CRC = crc24_word(24'd0, 64'd1 << CW_RESET_CALENDAR);

  function automatic logic [23:0] crc_parity(input logic [63:0] word);
    logic [23:0] parity;
    for (int j = 0; j < 24; j++) begin
      parity[j] = ^(word & CRC_COLUMNS[j]);
    end
    return parity;
  endfunction

  logic         stage_load;
  logic [3:0]   stage_ctrl;
  logic         stage_group;
  logic [1:0]   page_count;

  logic [3:0]   control;
  logic [3:0]   live;
  logic [3:0]   keep_start;
  logic [3:0]   keep_end;
  logic [3:0]   fresh;
  logic [3:0]   sop;
  logic [1:0]   page [4];
  logic [15:0]  page_calendar [4];
  logic [23:0]  page_crc [4];
  logic [1:0]   ahead [4];
  logic [1:0]   page_advance;
  logic         request_allowed;
  logic [3:0]   request_candidate;
  logic [3:0]   request_here;
  logic [23:0]  request_crc;
  logic [63:0]  stored [4];
  logic [63:0]  changed [4];
  logic [23:0]  crc [4];
  logic [63:0]  finished [4];
  logic [255:0] stage_next;
  logic [31:0]  beat_seq;
  logic [255:0] fault_mask;

  // ready latency
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_advance <= 1'b0;
      pcs_tx_valid <= 1'b0;
    end else begin
      tx_advance <= pcs_tx_ready;
      pcs_tx_valid <= tx_advance;
    end
  end

  // the finishing register also loads in the first cycle after reset, so the first transfer carries an
  // idle beat finished from the reset state
  always_ff @(posedge clk) begin
    stage_load <= rst | pcs_tx_ready;
  end

  // word classes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stored[k] = sel_data[64*k +: 64];
      control[k] = ~sel_beat | sel_ctrl[k] | sel_to_idle[k];
      live[k] = sel_beat & sel_ctrl[k] & ~sel_to_idle[k];
      keep_start[k] = live[k] & ~sel_strip_start[k];
      keep_end[k] = live[k] & ~sel_strip_end[k];
      fresh[k] = ~sel_beat | sel_to_idle[k] | sel_fresh_crc[k];
      sop[k] = keep_start[k] & stored[k][CW_SOP];
    end
  end

  // calendar pages, rotated by the page counter so that each word selects by the control words ahead of it
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      page[c] = page_count + 2'(c);
      page_calendar[c] = tx_calendar[16*page[c] +: 16];
      page_crc[c] = crc_parity({24'd0, page_calendar[c], 24'd0})
                  ^ ((page[c] == 2'd0) ? RESET_CALENDAR_CRC : 24'd0);
    end
    for (int k = 0; k < 4; k++) begin
      ahead[k] = '0;
      for (int j = 0; j < k; j++) begin
        ahead[k] = ahead[k] + 2'(control[j]);
      end
    end
    page_advance = ahead[3] + 2'(control[3]);
  end

  // request toward the device in the first control word without sop
  assign request_allowed = request_waiting & ~request_taken;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      request_candidate[k] = control[k] & ~sop[k];
    end
    request_here[0] = request_allowed & request_candidate[0];
    request_here[1] = request_allowed & request_candidate[1] & ~request_candidate[0];
    request_here[2] = request_allowed & request_candidate[2] & ~|request_candidate[1:0];
    request_here[3] = request_allowed & request_candidate[3] & ~|request_candidate[2:0];
  end

  assign request_crc = crc_parity({4'b0001, request_seq, 52'd0});

  // control word finishing
  // a fresh crc24 takes the terms of the kept fields and a patched one those of the removed fields, and
  // both add the calendar, reset_calendar and request terms
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      changed[k] = '0;
      changed[k][CW_SOP] = stored[k][CW_SOP] & (fresh[k] ? keep_start[k] : sel_strip_start[k]);
      changed[k][CW_EOP] = stored[k][CW_EOP] & (fresh[k] ? keep_end[k] : sel_strip_end[k]);
      changed[k][59:46] = stored[k][59:46] & {14{fresh[k] ? keep_start[k] : sel_strip_start[k]}};

      crc[k] = (fresh[k] ? IDLE_CRC : stored[k][23:0])
             ^ crc_parity(changed[k])
             ^ page_crc[ahead[k]]
             ^ (request_here[k] ? request_crc : 24'd0);

      finished[k] = '0;
      finished[k][CW_SOP] = sop[k];
      finished[k][CW_EOP] = keep_end[k] & stored[k][CW_EOP];
      finished[k][CW_RESET_CALENDAR] = page[ahead[k]] == 2'd0;
      finished[k][CW_REQUEST] = request_here[k];
      finished[k][59:52] = (stored[k][59:52] & {8{keep_start[k]}}) | (request_seq & {8{request_here[k]}});
      finished[k][51:46] = stored[k][51:46] & {6{keep_start[k]}};
      finished[k][39:24] = page_calendar[ahead[k]];
      finished[k][23:0] = crc[k];

      stage_next[64*k +: 64] = control[k] ? finished[k] : stored[k];
      beat_seq[8*k +: 8] = stored[k][59:52];
    end
  end

  // finishing register
  always_ff @(posedge clk) begin
    if (rst) begin
      page_count <= '0;
      stage_group <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      request_taken <= stage_load & (|request_here);
      if (stage_load) begin
        page_count <= page_count + page_advance;
        stage_group <= stage_group ^ tx_advance;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_ctrl <= control;
    end
  end

  assign ev_req_sent = request_taken;

  // fault match and masks
  fault_table #(
    .FAULT_ENTRIES (FAULT_ENTRIES)
  ) u_fault_table (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .fault_write     (fault_write),
    .fault_index     (fault_index),
    .fault_field     (fault_field),
    .fault_wdata     (fault_wdata),
    .fault_rdata     (fault_rdata),
    .load            (stage_load),
    .advance         (tx_advance),
    .beat_group      (stage_group ^ tx_advance),
    .beat_data_words (~control),
    .beat_sop        (sop),
    .beat_seq        (beat_seq),
    .fault_mask      (fault_mask),
    .ev_faults       (ev_faults)
  );

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      pcs_tx_ctrl <= '0;
      pcs_tx_group <= 1'b0;
    end else if (tx_advance) begin
      pcs_tx_ctrl <= stage_ctrl;
      pcs_tx_group <= stage_group;
    end
  end

  // one clock gate per slot for each wide register
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        stage_clk;
    logic        output_clk;
    logic [63:0] stage_word;
    logic [63:0] output_word;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (tx_advance),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= stage_next[64*k +: 64];
    end

    always_ff @(posedge output_clk) begin
      output_word <= stage_word ^ fault_mask[64*k +: 64];
    end

    assign pcs_tx_data[64*k +: 64] = output_word;
  end

endmodule
