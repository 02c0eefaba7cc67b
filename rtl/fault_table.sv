module fault_table #(
  parameter int FAULT_ENTRIES = 16
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,

  input  logic                             fault_write,
  input  logic [$clog2(FAULT_ENTRIES)-1:0] fault_index,
  input  logic [1:0]                       fault_field,
  input  logic [31:0]                      fault_wdata,
  output logic [31:0]                      fault_rdata,

  input  logic                             load,
  input  logic                             advance,
  input  logic                             beat_group,
  input  logic [3:0]                       beat_data_words,
  input  logic [3:0]                       beat_sop,
  input  logic [31:0]                      beat_seq,

  output logic [255:0]                     fault_mask,
  output logic [2:0]                       ev_faults
);

  logic [FAULT_ENTRIES-1:0] armed;
  logic [2:0]               lane [FAULT_ENTRIES];
  logic [7:0]               seq [FAULT_ENTRIES];
  logic [63:0]              mask [FAULT_ENTRIES];
  logic [3:0]               hit [FAULT_ENTRIES];
  logic [3:0]               hit_next [FAULT_ENTRIES];
  logic [FAULT_ENTRIES-1:0] write_control;
  logic [FAULT_ENTRIES-1:0] fire;
  logic [5:0]               fired;

  // burst of the finished stream
  logic       burst_open;
  logic [7:0] burst_seq;
  logic [3:0] burst_words;

  logic [3:0] new_burst;
  logic [3:0] first_word;
  logic [7:0] word_burst [4];

  // beat in the output stage
  logic       held_group;
  logic [3:0] held_first;
  logic [7:0] held_burst [4];

  // match candidates: every entry and the written control value
  logic [2:0] candidate_lane [FAULT_ENTRIES+1];
  logic [7:0] candidate_seq [FAULT_ENTRIES+1];
  logic [3:0] entering_match [FAULT_ENTRIES+1];
  logic [3:0] held_match;
  logic [3:0] write_match;
  logic [3:0] field_equal;
  logic       carried_equal;
  logic       seq_equal;

  // a data word is the first of its burst on its lane exactly when fewer than eight payload words precede it
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_burst[k] = 1'b0;
      word_burst[k] = burst_seq;
      for (int j = 0; j < k; j++) begin
        if (beat_sop[j]) begin
          new_burst[k] = 1'b1;
          word_burst[k] = beat_seq[8*j +: 8];
        end
      end
      first_word[k] = beat_data_words[k]
                    & (new_burst[k] | (burst_open & ({1'b0, burst_words} + 5'(k) < 5'd8)));
    end
  end

  always_comb begin
    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      candidate_lane[e] = lane[e];
      candidate_seq[e] = seq[e];
    end
    candidate_lane[FAULT_ENTRIES] = fault_wdata[10:8];
    candidate_seq[FAULT_ENTRIES] = fault_wdata[7:0];
  end

  // compare with each word's own field first and select afterwards, to keep the select off the comparators
  always_comb begin
    for (int c = 0; c <= FAULT_ENTRIES; c++) begin
      carried_equal = burst_seq == candidate_seq[c];
      for (int j = 0; j < 4; j++) begin
        field_equal[j] = beat_seq[8*j +: 8] == candidate_seq[c];
      end
      for (int k = 0; k < 4; k++) begin
        seq_equal = carried_equal & ~new_burst[k];
        for (int j = 0; j < k; j++) begin
          seq_equal = seq_equal | (beat_sop[j] & field_equal[j]);
        end
        entering_match[c][k] = first_word[k] & seq_equal & (candidate_lane[c] == {beat_group, 2'(k)});
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      held_match[k] = held_first[k] & (held_burst[k] == fault_wdata[7:0])
                    & (fault_wdata[10:8] == {held_group, 2'(k)});
    end
  end

  // a control write decides the hits of its entry against the beat held in the output stage after this edge
  assign write_match = {4{fault_wdata[31]}} & (load ? entering_match[FAULT_ENTRIES] : held_match);

  always_comb begin
    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      write_control[e] = fault_write & (int'(fault_index) == e) & (fault_field == 2'd0);
      fire[e] = advance & (|hit[e]);
      if (write_control[e]) begin
        hit_next[e] = write_match;
      end else if (load) begin
        hit_next[e] = {4{armed[e]}} & entering_match[e];
      end else begin
        hit_next[e] = hit[e];
      end
    end
  end

  // entries, with one gated clock for the control word and one for each mask half
  for (genvar e = 0; e < FAULT_ENTRIES; e++) begin : g_entry
    logic        write_low;
    logic        write_high;
    logic        control_clk;
    logic        low_clk;
    logic        high_clk;
    logic [2:0]  lane_value;
    logic [7:0]  seq_value;
    logic [31:0] mask_low;
    logic [31:0] mask_high;

    assign write_low = fault_write & (int'(fault_index) == e) & (fault_field == 2'd1);
    assign write_high = fault_write & (int'(fault_index) == e) & (fault_field == 2'd2);

    always_ff @(posedge clk) begin
      if (rst) begin
        armed[e] <= 1'b0;
        hit[e] <= '0;
      end else begin
        hit[e] <= hit_next[e];
        if (write_control[e]) begin
          armed[e] <= fault_wdata[31];
        end else if (fire[e]) begin
          armed[e] <= 1'b0;
        end
      end
    end

    clock_gate u_control_gate (
      .clk         (clk),
      .enable      (rst | write_control[e]),
      .test_enable (test_enable),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (rst) begin
        lane_value <= '0;
        seq_value <= '0;
      end else begin
        lane_value <= fault_wdata[10:8];
        seq_value <= fault_wdata[7:0];
      end
    end

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (rst | write_low),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (rst) begin
        mask_low <= '0;
      end else begin
        mask_low <= fault_wdata;
      end
    end

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (rst | write_high),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (rst) begin
        mask_high <= '0;
      end else begin
        mask_high <= fault_wdata;
      end
    end

    assign lane[e] = lane_value;
    assign seq[e] = seq_value;
    assign mask[e] = {mask_high, mask_low};
  end

  // tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_open <= 1'b0;
    end else if (load) begin
      if (beat_data_words == 4'b1111) begin
        burst_words <= (burst_words >= 4'd4) ? 4'd8 : burst_words + 4'd4;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (!beat_data_words[k]) begin
            burst_open <= beat_sop[k];
            burst_words <= 4'(3 - k);
          end
        end
      end
    end
  end

  // sequence of the last control word, which a beat of four data words leaves alone
  logic burst_seq_clk;

  clock_gate u_burst_seq_gate (
    .clk         (clk),
    .enable      (~rst & load & ~(&beat_data_words)),
    .test_enable (test_enable),
    .gated_clk   (burst_seq_clk)
  );

  always_ff @(posedge burst_seq_clk) begin
    if (!beat_data_words[3]) begin
      burst_seq <= beat_seq[31:24];
    end else if (!beat_data_words[2]) begin
      burst_seq <= beat_seq[23:16];
    end else if (!beat_data_words[1]) begin
      burst_seq <= beat_seq[15:8];
    end else begin
      burst_seq <= beat_seq[7:0];
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_group <= beat_group;
    held_first <= first_word;
    held_burst <= word_burst;
  end

  // masks of the leaving beat
  always_comb begin
    fault_mask = '0;
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < FAULT_ENTRIES; e++) begin
        if (hit[e][k]) begin
          fault_mask[64*k +: 64] = fault_mask[64*k +: 64] | mask[e];
        end
      end
    end
  end

  always_comb begin
    fired = '0;
    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      fired = fired + 6'(fire[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_faults <= '0;
    end else begin
      ev_faults <= (fired > 6'd7) ? 3'd7 : fired[2:0];
    end
  end

  // register read
  always_comb begin
    fault_rdata = '0;
    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      if (int'(fault_index) == e) begin
        case (fault_field)
          2'd0: fault_rdata = {armed[e], 20'd0, lane[e], seq[e]};
          2'd1: fault_rdata = mask[e][31:0];
          2'd2: fault_rdata = mask[e][63:32];
          default: fault_rdata = '0;
        endcase
      end
    end
  end

endmodule
