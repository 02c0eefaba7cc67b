module replay_controller
  import rtx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         new_valid,
  input  logic [255:0] new_data,
  input  logic [3:0]   new_ctrl,
  input  logic [3:0]   new_sop,
  input  logic [3:0]   new_eop,
  input  logic [7:0]   new_seq,
  input  logic [5:0]   new_channel,
  input  logic         new_open,
  output logic         fifo_almost_full,

  input  logic         tx_advance,
  input  logic         replay_enable,
  input  logic [15:0]  hold_limit,
  input  logic [63:0]  rx_xon,
  input  logic         rx_request_valid,
  input  logic [7:0]   rx_request_seq,

  output logic         sel_beat,
  output logic [255:0] sel_data,
  output logic [3:0]   sel_ctrl,
  output logic [3:0]   sel_to_idle,
  output logic [3:0]   sel_strip_start,
  output logic [3:0]   sel_strip_end,
  output logic [3:0]   sel_fresh_crc,

  output logic         replay_busy,
  output logic         replay_running,
  output logic         replay_holding,
  output logic         window_empty,
  output logic [7:0]   window_oldest,
  output logic [7:0]   window_last,

  output logic         ev_tx_replay,
  output logic         ev_req_accepted,
  output logic         ev_req_rejected,
  output logic         ev_replay_abandoned,
  output logic         ev_parity_error
);

  localparam int FIFO_WIDTH = 1 + 6 + 8 + 4 * 4 + 256;

  localparam logic [1:0] MODE_NEW = 2'd0;
  localparam logic [1:0] MODE_REPLAY = 2'd1;
  localparam logic [1:0] MODE_HOLD = 2'd2;

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_NEW = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  typedef struct packed {
    logic [5:0] channel;
    logic [1:0] offset;
    logic [8:0] address;
  } entry_t;

  typedef struct packed {
    logic [3:0] to_idle;
    logic [3:0] strip_start;
    logic [3:0] strip_end;
    logic [3:0] fresh_crc;
  } treat_t;

  // first replayed beat: words ahead of the start become idle, the start loses eop
  function automatic treat_t start_at(logic [1:0] offset);
    treat_t result;
    result = '0;
    for (int k = 0; k < WORDS; k++) begin
      result.to_idle[k] = k < int'(offset);
      result.strip_end[k] = k == int'(offset);
      result.fresh_crc[k] = k <= int'(offset);
    end
    return result;
  endfunction

  // boundary beat: the control word loses its start fields, later words become idle
  function automatic treat_t cut_at(logic [1:0] offset);
    treat_t result;
    result = '0;
    for (int k = 0; k < WORDS; k++) begin
      result.to_idle[k] = k > int'(offset);
      result.strip_start[k] = k == int'(offset);
      result.fresh_crc[k] = k > int'(offset);
    end
    return result;
  endfunction

  function automatic logic [1:0] first_set(logic [3:0] mask);
    logic [1:0] position;
    position = 2'd3;
    for (int k = WORDS - 1; k >= 0; k--) begin
      if (mask[k]) begin
        position = 2'(k);
      end
    end
    return position;
  endfunction

  // beat fifo
  logic [3:0]            new_parity;
  logic                  fifo_pop;
  logic                  head_valid;
  logic [FIFO_WIDTH-1:0] head;
  logic                  head_open;
  logic [5:0]            head_channel;
  logic [7:0]            head_seq;
  logic [3:0]            head_eop;
  logic [3:0]            head_sop;
  logic [3:0]            head_ctrl;
  logic [3:0]            head_parity;
  logic [255:0]          head_data;
  logic                  head_start;
  logic [1:0]            head_start_offset;
  logic [1:0]            head_end_offset;

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      new_parity[k] = ^new_data[64*k +: 64];
    end
  end

  beat_fifo #(
    .WIDTH (FIFO_WIDTH)
  ) u_beat_fifo (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push        (new_valid),
    .push_data   ({new_open, new_channel, new_seq, new_eop, new_sop, new_ctrl, new_parity, new_data}),
    .pop         (fifo_pop),
    .head_valid  (head_valid),
    .head_data   (head),
    .almost_full (fifo_almost_full)
  );

  assign {head_open, head_channel, head_seq, head_eop, head_sop, head_ctrl, head_parity, head_data} = head;
  assign head_start = |head_sop;
  assign head_start_offset = first_set(head_sop);
  assign head_end_offset = first_set(head_ctrl);

  // window
  logic [7:0] oldest;
  logic [7:0] last;
  logic [8:0] window_count;
  logic       window_full;
  logic [8:0] oldest_address;
  logic [8:0] write_address;
  logic [8:0] last_written_address;
  logic       last_written_open;

  function automatic logic in_window(logic [7:0] seq, logic [7:0] oldest_seq, logic [7:0] last_seq, logic empty);
    logic [7:0] distance;
    logic [7:0] span;
    distance = seq - oldest_seq;
    span = last_seq - oldest_seq;
    return !empty && distance <= span;
  endfunction

  // sequence table, written one cycle after the start beat
  logic       table_write;
  logic [7:0] table_write_seq;
  entry_t     table_write_entry;
  entry_t     table_entry [256];

  for (genvar index = 0; index < 256; index++) begin : g_table
    logic   entry_clk;
    entry_t value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (table_write && table_write_seq == 8'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= table_write_entry;
    end

    assign table_entry[index] = value;
  end

  // request lookup, first half on the receive checker's register
  logic   lookup_clk;
  entry_t lookup_group [16];
  logic   arrival_in_window;
  logic   arrival_pass;
  logic   arrival_fail;
  logic   arrival_valid;
  logic   arrival_lost;
  logic [7:0] arrival_seq;
  entry_t arrival_entry;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (rx_request_valid),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    for (int group = 0; group < 16; group++) begin
      lookup_group[group] <= table_entry[{4'(group), rx_request_seq[3:0]}];
    end
  end

  // The newest start may still be on its way into the table, so it is not yet in the window here.
  assign arrival_in_window = in_window(rx_request_seq, oldest, last, window_empty) && !(table_write && table_write_seq == rx_request_seq);
  assign arrival_pass = rx_request_valid && replay_enable && arrival_in_window;
  assign arrival_fail = rx_request_valid && !(replay_enable && arrival_in_window);
  assign arrival_entry = lookup_group[arrival_seq[7:4]];

  // replay walk and oldest-burst address share the second table port
  logic [7:0] walk_index;
  entry_t     walk_entry;

  assign walk_entry = table_entry[walk_index];

  // access stage state
  logic [1:0] mode;
  logic       wire_open;
  logic [8:0] read_address;
  entry_t     next_entry;
  logic [7:0] next_seq;
  logic       next_valid;
  entry_t     hold_entry;
  logic [7:0] hold_seq;
  logic [15:0] hold_count;
  logic       suppressed;
  logic [1:0] suppressed_offset;
  logic       pending_valid;
  logic [7:0] pending_seq;
  entry_t     pending_entry;
  logic       pending_lost;

  // requests waiting to take effect, the newest first
  logic       request_valid;
  logic [7:0] request_seq;
  entry_t     request_entry;
  logic       request_lost;

  always_comb begin
    request_valid = arrival_valid || pending_valid;
    request_seq = pending_seq;
    request_entry = pending_entry;
    request_lost = pending_lost;
    if (arrival_valid) begin
      request_seq = arrival_seq;
      request_entry = arrival_entry;
      request_lost = arrival_lost;
    end
  end

  // access decision
  logic       in_new;
  logic       in_replay;
  logic       in_hold;
  logic       settle;
  logic       request_here;
  logic       request_start;
  logic       request_drop;
  logic       hold_xon;
  logic       hold_restart;
  logic       abandon;
  logic       resend;
  logic       start;
  entry_t     start_entry;
  logic       start_pass;
  logic       start_single;
  logic       write;
  logic       window_drop;
  logic       window_trim;
  logic       drop_oldest;
  logic       request_dropped;
  logic       boundary;
  logic       cut_new;
  logic       reject_new;
  logic       at_next_start;
  logic       replay_redirect;
  logic       replay_drop;
  logic       replay_hold;
  logic       replay_cut;
  logic       replay_consume;
  logic       replay_end;
  logic       access_enable;
  logic [8:0] access_address;
  logic [1:0] access_kind;
  treat_t     access_treat;

  assign in_new = mode == MODE_NEW;
  assign in_replay = mode == MODE_REPLAY;
  assign in_hold = mode == MODE_HOLD;
  // A rewind waits one idle beat after a boundary beat that starts a burst, so that the burst's table
  // entry is written before the replay walk can read it.
  assign settle = table_write;

  // a request meets a boundary with no burst open
  assign request_here = request_valid && ((in_new && !wire_open) || in_hold);
  assign request_start = request_here && !request_lost && !(in_new && settle);
  assign request_drop = request_here && request_lost;

  // hold, restart and abandon
  assign hold_xon = rx_xon[hold_entry.channel];
  assign hold_restart = in_hold && !request_valid && hold_xon;
  assign abandon = in_hold && !request_valid && !hold_xon && hold_count >= hold_limit;
  assign resend = abandon && suppressed;

  assign start = request_start || hold_restart || resend;

  always_comb begin
    start_entry = hold_entry;
    if (request_start) begin
      start_entry = request_entry;
    end else if (resend) begin
      start_entry.address = last_written_address;
      start_entry.offset = suppressed_offset;
    end
  end

  assign start_pass = resend || rx_xon[start_entry.channel];
  assign start_single = start_entry.address == last_written_address;

  // new beats, and the boundary beat of a request
  assign write = in_new && head_valid && !(request_valid && !request_lost && !wire_open);
  assign window_drop = write && !window_empty && write_address == oldest_address;
  assign window_trim = write && head_start && window_full && !window_drop;
  assign drop_oldest = window_drop || window_trim;
  assign request_dropped = drop_oldest && oldest == request_seq;
  assign boundary = write && request_valid && wire_open && |head_ctrl;
  assign cut_new = boundary && !request_lost && !request_dropped;
  assign reject_new = boundary && (request_lost || request_dropped);

  // replayed burst boundaries, found from the table
  assign at_next_start = in_replay && next_valid && read_address == next_entry.address;

  // A cut for a request passes through the hold state for one access, where the request then starts.
  assign replay_redirect = at_next_start && request_valid && !request_lost;
  assign replay_drop = at_next_start && request_valid && request_lost;
  assign replay_hold = at_next_start && !replay_redirect && !rx_xon[next_entry.channel];
  assign replay_cut = replay_redirect || replay_hold;
  assign replay_consume = at_next_start && !replay_cut;
  assign replay_end = in_replay && !replay_cut && read_address == last_written_address;

  always_comb begin
    access_enable = write || (start && start_pass) || in_replay;
    access_address = read_address;
    if (write) begin
      access_address = write_address;
    end else if (start) begin
      access_address = start_entry.address;
    end

    access_kind = KIND_IDLE;
    if (write) begin
      access_kind = KIND_NEW;
    end else if ((start && start_pass) || in_replay) begin
      access_kind = KIND_READ;
    end

    access_treat = '0;
    if (cut_new) begin
      access_treat = cut_at(head_end_offset);
    end else if (start) begin
      access_treat = start_at(start_entry.offset);
    end else if (replay_cut) begin
      access_treat = cut_at(next_entry.offset);
    end
  end

  assign fifo_pop = tx_advance && write;

  // next state
  logic [1:0] mode_next;
  logic       consumed;
  logic       pending_valid_next;
  logic [7:0] pending_seq_next;
  logic       pending_lost_next;
  logic       request_go_next;
  logic       wire_open_next;
  logic       settle_next;
  logic [7:0] hold_seq_next;
  logic [7:0] next_seq_next;
  logic [7:0] oldest_next;
  logic [8:0] window_count_next;
  logic [8:0] count_after_drop;
  logic [7:0] walk_base;

  always_comb begin
    mode_next = mode;
    if (tx_advance) begin
      if (start) begin
        if (!start_pass) begin
          mode_next = MODE_HOLD;
        end else if (start_single) begin
          mode_next = MODE_NEW;
        end else begin
          mode_next = MODE_REPLAY;
        end
      end else if (abandon) begin
        mode_next = MODE_NEW;
      end else if (replay_cut) begin
        mode_next = MODE_HOLD;
      end else if (replay_end) begin
        mode_next = MODE_NEW;
      end
    end
  end

  always_comb begin
    wire_open_next = wire_open;
    if (tx_advance) begin
      if (write) begin
        wire_open_next = head_open && !cut_new;
      end else if ((start && start_pass && start_single) || replay_end) begin
        wire_open_next = last_written_open;
      end else if (abandon || replay_cut) begin
        wire_open_next = 1'b0;
      end
    end
  end

  // a request is used up where it starts a replay or fails its second check
  assign consumed = tx_advance && (request_start || request_drop || reject_new || replay_drop);

  always_comb begin
    pending_valid_next = request_valid && !consumed;
    pending_seq_next = request_seq;
    pending_lost_next = request_lost || (tx_advance && request_dropped);
    if (arrival_pass) begin
      pending_valid_next = 1'b1;
      pending_seq_next = rx_request_seq;
      pending_lost_next = tx_advance && drop_oldest && oldest == rx_request_seq;
    end
  end

  always_comb begin
    window_count_next = window_count;
    oldest_next = oldest;
    count_after_drop = window_count - 9'(drop_oldest);
    if (tx_advance && write) begin
      window_count_next = count_after_drop + 9'(head_start);
      if (drop_oldest) begin
        oldest_next = oldest + 8'd1;
      end
      if (head_start && count_after_drop == 9'd0) begin
        oldest_next = head_seq;
      end
    end
  end

  assign settle_next = tx_advance && write && head_start;

  always_comb begin
    hold_seq_next = hold_seq;
    if (tx_advance && request_start && !start_pass) begin
      hold_seq_next = request_seq;
    end else if (tx_advance && replay_cut) begin
      hold_seq_next = next_seq;
    end
  end

  assign next_seq_next = (tx_advance && ((start && start_pass) || replay_consume)) ? walk_index : next_seq;
  assign request_go_next = pending_valid_next && !pending_lost_next;

  // The walk port must already point at the entry that the next access can need: the burst after
  // the one a replay starts or continues from, or the burst after oldest while new beats are written.
  always_comb begin
    walk_base = oldest_next;
    if (request_go_next && (mode_next != MODE_NEW || (!wire_open_next && !settle_next))) begin
      walk_base = pending_seq_next;
    end else if (mode_next == MODE_HOLD) begin
      walk_base = hold_seq_next;
    end else if (mode_next == MODE_REPLAY) begin
      walk_base = next_seq_next;
    end
  end

  // access stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_NEW;
      wire_open <= 1'b0;
      suppressed <= 1'b0;
      next_valid <= 1'b0;
      write_address <= '0;
      last_written_address <= '1;
      last_written_open <= 1'b0;
      hold_count <= '0;
    end else begin
      mode <= mode_next;
      wire_open <= wire_open_next;
      if (tx_advance && write) begin
        write_address <= write_address + 9'd1;
        last_written_address <= write_address;
        last_written_open <= head_open;
      end
      if (tx_advance && cut_new) begin
        suppressed <= head_start;
      end else if (tx_advance && ((start && start_pass && start_single) || replay_end)) begin
        suppressed <= 1'b0;
      end
      if (tx_advance && ((start && start_pass) || replay_consume)) begin
        next_valid <= in_window(walk_index, oldest, last, window_empty);
      end
      if (tx_advance && ((start && !start_pass) || replay_cut)) begin
        hold_count <= '0;
      end else if (in_hold && hold_count != '1) begin
        hold_count <= hold_count + 16'd1;
      end
    end
  end

  // gated access stage registers
  logic hold_enter;
  logic next_load;
  logic read_step;
  logic hold_entry_clk;
  logic next_entry_clk;
  logic read_address_clk;

  assign hold_enter = tx_advance && ((start && !start_pass) || replay_cut);
  assign next_load = tx_advance && ((start && start_pass) || replay_consume);
  assign read_step = tx_advance && (start || in_replay);

  clock_gate u_hold_entry_gate (
    .clk         (clk),
    .enable      (hold_enter),
    .test_enable (test_enable),
    .gated_clk   (hold_entry_clk)
  );

  always_ff @(posedge hold_entry_clk) begin
    if (start && !start_pass) begin
      hold_entry <= start_entry;
    end else begin
      hold_entry <= next_entry;
    end
  end

  clock_gate u_next_entry_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (test_enable),
    .gated_clk   (next_entry_clk)
  );

  always_ff @(posedge next_entry_clk) begin
    next_entry <= walk_entry;
  end

  clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_step),
    .test_enable (test_enable),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    if (start) begin
      read_address <= start_entry.address + 9'd1;
    end else begin
      read_address <= read_address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_advance && cut_new) begin
      suppressed_offset <= head_start_offset;
    end
    hold_seq <= hold_seq_next;
    next_seq <= next_seq_next;
  end

  // requests
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      arrival_valid <= arrival_pass;
      pending_valid <= pending_valid_next && !arrival_pass;
    end
  end

  always_ff @(posedge clk) begin
    arrival_seq <= rx_request_seq;
    arrival_lost <= tx_advance && drop_oldest && oldest == rx_request_seq;
    if (!arrival_pass) begin
      pending_seq <= pending_seq_next;
      pending_entry <= request_entry;
      pending_lost <= pending_lost_next;
    end
  end

  // window and table registers
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= '0;
      window_count <= '0;
      window_empty <= 1'b1;
      window_full <= 1'b0;
      table_write <= 1'b0;
      walk_index <= 8'd1;
    end else begin
      oldest <= oldest_next;
      window_count <= window_count_next;
      window_empty <= window_count_next == 9'd0;
      window_full <= window_count_next == 9'd255;
      table_write <= settle_next;
      walk_index <= walk_base + 8'd1;
    end
  end

  // newest start, and the address of the oldest burst
  logic oldest_move;
  logic last_clk;
  logic oldest_address_clk;

  assign oldest_move = tx_advance && write && (drop_oldest || (head_start && count_after_drop == 9'd0));

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (rst | settle_next),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (rst) begin
      last <= '1;
    end else begin
      last <= head_seq;
    end
  end

  clock_gate u_oldest_address_gate (
    .clk         (clk),
    .enable      (oldest_move),
    .test_enable (test_enable),
    .gated_clk   (oldest_address_clk)
  );

  always_ff @(posedge oldest_address_clk) begin
    if (head_start && count_after_drop == 9'd0) begin
      oldest_address <= write_address;
    end else begin
      oldest_address <= walk_entry.address;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_advance && write) begin
      table_write_seq <= head_seq;
      table_write_entry <= '{channel: head_channel, offset: head_start_offset, address: write_address};
    end
  end

  assign window_oldest = oldest;
  assign window_last = last;

  // retransmit buffer
  logic [255:0] written_data;
  logic [3:0]   written_ctrl;
  logic [255:0] read_data;
  logic [3:0]   read_ctrl;
  logic [3:0]   read_parity;

  retransmit_buffer u_retransmit_buffer (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .advance        (tx_advance),
    .access_enable  (access_enable),
    .access_write   (write),
    .access_address (access_address),
    .write_data     (head_data),
    .write_flags    ({4'd0, head_parity, head_channel, head_seq, head_eop, head_sop, head_ctrl}),
    .written_data   (written_data),
    .written_ctrl   (written_ctrl),
    .read_data      (read_data),
    .read_ctrl      (read_ctrl),
    .read_parity    (read_parity)
  );

  // stage at the macros, then two stages matching the read latency
  logic [1:0]   access_stage_kind;
  treat_t       access_stage_treat;
  logic [1:0]   macro_stage_kind;
  treat_t       macro_stage_treat;
  logic [1:0]   read_stage_kind;
  treat_t       read_stage_treat;
  logic [255:0] macro_stage_data;
  logic [3:0]   macro_stage_ctrl;
  logic [255:0] read_stage_data;
  logic [3:0]   read_stage_ctrl;
  logic         macro_stage_clk;
  logic         read_stage_clk;
  logic         stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (rst | tx_advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      access_stage_kind <= KIND_IDLE;
      macro_stage_kind <= KIND_IDLE;
      read_stage_kind <= KIND_IDLE;
      access_stage_treat <= '0;
      macro_stage_treat <= '0;
      read_stage_treat <= '0;
    end else begin
      access_stage_kind <= access_kind;
      macro_stage_kind <= access_stage_kind;
      read_stage_kind <= macro_stage_kind;
      access_stage_treat <= access_treat;
      macro_stage_treat <= access_stage_treat;
      read_stage_treat <= macro_stage_treat;
    end
  end

  clock_gate u_macro_stage_gate (
    .clk         (clk),
    .enable      (tx_advance && access_stage_kind == KIND_NEW),
    .test_enable (test_enable),
    .gated_clk   (macro_stage_clk)
  );

  always_ff @(posedge macro_stage_clk) begin
    macro_stage_data <= written_data;
    macro_stage_ctrl <= written_ctrl;
  end

  clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (tx_advance && macro_stage_kind == KIND_NEW),
    .test_enable (test_enable),
    .gated_clk   (read_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    read_stage_data <= macro_stage_data;
    read_stage_ctrl <= macro_stage_ctrl;
  end

  // output select
  logic         select_clk;
  logic         read_beat;
  logic [3:0]   data_parity;

  assign read_beat = read_stage_kind == KIND_READ;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (tx_advance),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    sel_data <= read_beat ? read_data : read_stage_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_beat <= 1'b0;
      sel_ctrl <= '0;
      sel_to_idle <= '0;
      sel_strip_start <= '0;
      sel_strip_end <= '0;
      sel_fresh_crc <= '0;
    end else if (tx_advance) begin
      sel_beat <= read_stage_kind != KIND_IDLE;
      sel_ctrl <= read_beat ? read_ctrl : read_stage_kind == KIND_NEW ? read_stage_ctrl : 4'd0;
      sel_to_idle <= read_stage_treat.to_idle;
      sel_strip_start <= read_stage_treat.strip_start;
      sel_strip_end <= read_stage_treat.strip_end;
      sel_fresh_crc <= read_stage_treat.fresh_crc;
    end
  end

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      data_parity[k] = ^read_data[64*k +: 64];
    end
  end

  // events and status
  logic [1:0] rejects;
  logic [1:0] rejects_owed;
  logic [2:0] rejects_due;

  assign rejects = 2'(arrival_fail) + 2'(tx_advance && (request_drop || reject_new || replay_drop));
  assign rejects_due = 3'(rejects_owed) + 3'(rejects);

  // Two rejections can fall in one cycle, so the second is passed on a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_tx_replay <= 1'b0;
      ev_req_accepted <= 1'b0;
      ev_req_rejected <= 1'b0;
      ev_replay_abandoned <= 1'b0;
      ev_parity_error <= 1'b0;
      rejects_owed <= '0;
      replay_busy <= 1'b0;
      replay_running <= 1'b0;
      replay_holding <= 1'b0;
    end else begin
      ev_tx_replay <= tx_advance && (request_start || hold_restart) && start_pass;
      ev_req_accepted <= arrival_pass;
      ev_req_rejected <= rejects_due != 3'd0;
      ev_replay_abandoned <= tx_advance && abandon;
      ev_parity_error <= tx_advance && read_beat && data_parity != read_parity;
      rejects_owed <= (rejects_due > 3'd3) ? 2'd3 : (rejects_due > 3'd1) ? 2'(rejects_due - 3'd1) : 2'd0;
      replay_busy <= mode_next != MODE_NEW || pending_valid_next;
      replay_running <= mode_next == MODE_REPLAY;
      replay_holding <= mode_next == MODE_HOLD;
    end
  end

  // the window stands still while the buffer is read
  assert property (@(posedge clk) disable iff (rst) !in_new |=> (oldest == $past(oldest) && window_count == $past(window_count)));
  // a replay starts only from a burst still held
  assert property (@(posedge clk) disable iff (rst) tx_advance && start && !resend |-> in_window(hold_restart ? hold_seq : request_seq, oldest, last, window_empty));
  // a write never lands on the first beat of a request that is still valid
  assert property (@(posedge clk) disable iff (rst) tx_advance && write && request_valid && !request_lost && !request_dropped |-> write_address != request_entry.address || window_empty);
  // the walk port points after oldest while new beats may drop it
  assert property (@(posedge clk) disable iff (rst) tx_advance && drop_oldest && count_after_drop != 9'd0 |-> walk_index == oldest + 8'd1);
  // the walk port points after the burst that a replay starts from
  assert property (@(posedge clk) disable iff (rst) tx_advance && start && start_pass && !resend |-> walk_index == (request_start ? request_seq : hold_seq) + 8'd1);

endmodule
