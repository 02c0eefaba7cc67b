module burst_encoder
  import rtx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         stall,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [5:0]   cmd_channel,
  input  logic [3:0]   cmd_slot,
  input  logic [5:0]   cmd_words,

  output logic         gen_advance,
  output logic [3:0]   gen_a_slot,
  output logic [2:0]   gen_a_take,
  input  logic [255:0] gen_a_words,
  output logic [3:0]   gen_b_slot,
  output logic [2:0]   gen_b_take,
  input  logic [255:0] gen_b_words,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [3:0]   beat_ctrl,
  output logic [3:0]   beat_sop,
  output logic [3:0]   beat_eop,
  output logic [7:0]   beat_seq,
  output logic [5:0]   beat_channel,
  output logic         beat_open,
  output logic         ev_tx_burst
);

  // the whole pipeline holds while stall is 1 and beat_valid is masked by stall in the same cycle,
  // so no beat is written once almost-full is seen and the three spare fifo entries stay unused.
  logic advance;

  assign advance = ~stall;
  assign gen_advance = advance;

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  // burst in progress
  logic       burst_open;
  logic [5:0] remaining;
  logic [3:0] burst_slot;
  logic [7:0] next_seq;
  logic       short_tail;
  logic       accept;
  logic [1:0] ctrl_position;

  assign short_tail = remaining[5:2] == 4'd0;
  assign cmd_ready = advance & (~burst_open | short_tail);
  assign accept = cmd_valid & cmd_ready;
  assign ctrl_position = burst_open ? remaining[1:0] : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_open <= 1'b0;
      remaining <= 6'd0;
    end else if (advance) begin
      if (burst_open && !short_tail) begin
        remaining <= remaining - 6'd4;
      end else if (accept) begin
        burst_open <= 1'b1;
        remaining <= cmd_words + 6'(ctrl_position) - 6'd3;
      end else begin
        burst_open <= 1'b0;
      end
    end
  end

  // accept implies advance and no burst body in flight
  logic accept_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (rst | accept),
    .test_enable (test_enable),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (rst) begin
      burst_slot <= 4'd0;
      next_seq <= 8'd0;
    end else begin
      burst_slot <= cmd_slot;
      next_seq <= next_seq + 8'd1;
    end
  end

  // word layout of the next beat
  logic            layout_valid;
  logic [3:0]      layout_ctrl;
  logic [3:0]      layout_sop;
  logic [3:0]      layout_eop;
  logic [3:0]      layout_from_a;
  logic [3:0][2:0] layout_from_b;
  logic [2:0]      layout_a_take;
  logic [2:0]      layout_b_take;

  always_comb begin
    layout_valid = 1'b0;
    layout_ctrl = 4'b1111;
    layout_sop = 4'b0000;
    layout_eop = 4'b0000;
    layout_from_a = 4'b0000;
    layout_from_b = '0;
    layout_a_take = 3'd0;
    layout_b_take = 3'd0;
    if (burst_open && !short_tail) begin
      layout_valid = 1'b1;
      layout_ctrl = 4'b0000;
      layout_from_a = 4'b1111;
      layout_a_take = 3'd4;
    end else if (burst_open || accept) begin
      layout_valid = 1'b1;
      layout_a_take = {1'b0, ctrl_position};
      layout_eop[ctrl_position] = burst_open;
      layout_sop[ctrl_position] = accept;
      for (int word = 0; word < WORDS; word++) begin
        layout_from_a[word] = word < int'(ctrl_position);
        layout_ctrl[word] = accept ? word == int'(ctrl_position) : word >= int'(ctrl_position);
        for (int index = 0; index < 3; index++) begin
          layout_from_b[word][index] = accept && word == int'(ctrl_position) + index + 1;
        end
      end
      if (accept) begin
        layout_b_take = 3'd3 - {1'b0, ctrl_position};
      end
    end
  end

  // plan stage, read by the generator
  logic            plan_valid;
  logic [3:0]      plan_ctrl;
  logic [3:0]      plan_sop;
  logic [3:0]      plan_eop;
  logic [7:0]      plan_seq;
  logic [5:0]      plan_channel;
  logic            plan_open;
  logic [3:0]      plan_from_a;
  logic [3:0][2:0] plan_from_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
      gen_a_take <= 3'd0;
      gen_b_take <= 3'd0;
    end else if (advance) begin
      plan_valid <= layout_valid;
      gen_a_take <= layout_a_take;
      gen_b_take <= layout_b_take;
    end
  end

  always_ff @(posedge beat_clk) begin
    plan_ctrl <= layout_ctrl;
    plan_sop <= layout_sop;
    plan_eop <= layout_eop;
    plan_seq <= accept ? next_seq : 8'd0;
    plan_channel <= accept ? cmd_channel : 6'd0;
    plan_open <= (burst_open && !short_tail) || accept;
    plan_from_a <= layout_from_a;
    plan_from_b <= layout_from_b;
  end

  // the slots drive the generator's gate enables, so they stay on the free clock
  always_ff @(posedge clk) begin
    if (advance) begin
      gen_a_slot <= burst_slot;
      gen_b_slot <= cmd_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_tx_burst <= 1'b0;
    end else begin
      ev_tx_burst <= accept;
    end
  end

  // pack stage, aligned with the generator words
  logic            pack_valid;
  logic [3:0]      pack_ctrl;
  logic [3:0]      pack_sop;
  logic [3:0]      pack_eop;
  logic [7:0]      pack_seq;
  logic [5:0]      pack_channel;
  logic            pack_open;
  logic [3:0]      pack_from_a;
  logic [3:0][2:0] pack_from_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
    end else if (advance) begin
      pack_valid <= plan_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    pack_ctrl <= plan_ctrl;
    pack_sop <= plan_sop;
    pack_eop <= plan_eop;
    pack_seq <= plan_seq;
    pack_channel <= plan_channel;
    pack_open <= plan_open;
    pack_from_a <= plan_from_a;
    pack_from_b <= plan_from_b;
  end

  // control words carry zero calendar, request and crc fields
  logic [WORDS-1:0][63:0] packed_words;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      packed_words[word] = {64{pack_from_a[word]}} & gen_a_words[64 * word +: 64];
      for (int index = 0; index < 3; index++) begin
        packed_words[word] = packed_words[word] | ({64{pack_from_b[word][index]}} & gen_b_words[64 * index +: 64]);
      end
      packed_words[word][CW_SOP] = packed_words[word][CW_SOP] | pack_sop[word];
      packed_words[word][CW_EOP] = packed_words[word][CW_EOP] | pack_eop[word];
      packed_words[word][CW_SEQ_LSB +: 8] = packed_words[word][CW_SEQ_LSB +: 8] | ({8{pack_sop[word]}} & pack_seq);
      packed_words[word][CW_CHANNEL_LSB +: 6] = packed_words[word][CW_CHANNEL_LSB +: 6] | ({6{pack_sop[word]}} & pack_channel);
    end
  end

  // packed beat, entering the crc
  logic         packed_valid;
  logic [255:0] packed_data;
  logic [3:0]   packed_ctrl;
  logic [3:0]   packed_sop;
  logic [3:0]   packed_eop;
  logic [7:0]   packed_seq;
  logic [5:0]   packed_channel;
  logic         packed_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      packed_valid <= 1'b0;
    end else if (advance) begin
      packed_valid <= pack_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    packed_data <= packed_words;
    packed_ctrl <= pack_ctrl;
    packed_sop <= pack_sop;
    packed_eop <= pack_eop;
    packed_seq <= pack_seq;
    packed_channel <= pack_channel;
    packed_open <= pack_open;
  end

  logic [95:0] crc;

  crc24_beat u_crc24_beat (
    .clk     (clk),
    .rst     (rst),
    .advance (advance),
    .data    (packed_data),
    .ctrl    (packed_ctrl),
    .crc     (crc)
  );

  // two stages matching the crc latency
  logic         delayed_valid;
  logic [255:0] delayed_data;
  logic [3:0]   delayed_ctrl;
  logic [3:0]   delayed_sop;
  logic [3:0]   delayed_eop;
  logic [7:0]   delayed_seq;
  logic [5:0]   delayed_channel;
  logic         delayed_open;
  logic         out_valid;
  logic [255:0] out_data;
  logic [3:0]   out_ctrl;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      delayed_valid <= packed_valid;
      out_valid <= delayed_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    delayed_data <= packed_data;
    delayed_ctrl <= packed_ctrl;
    delayed_sop <= packed_sop;
    delayed_eop <= packed_eop;
    delayed_seq <= packed_seq;
    delayed_channel <= packed_channel;
    delayed_open <= packed_open;
    out_data <= delayed_data;
    out_ctrl <= delayed_ctrl;
    beat_sop <= delayed_sop;
    beat_eop <= delayed_eop;
    beat_seq <= delayed_seq;
    beat_channel <= delayed_channel;
    beat_open <= delayed_open;
  end

  // crc into the zero field of each control word
  always_comb begin
    beat_data = out_data;
    for (int word = 0; word < WORDS; word++) begin
      beat_data[64 * word + CW_CRC_LSB +: 24] = out_data[64 * word + CW_CRC_LSB +: 24] | ({24{out_ctrl[word]}} & crc[24 * word +: 24]);
    end
  end

  assign beat_ctrl = out_ctrl;
  assign beat_valid = out_valid & ~stall;

endmodule
