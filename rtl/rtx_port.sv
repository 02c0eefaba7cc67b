module rtx_port #(
  parameter int FAULT_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic [255:0] pcs_tx_data,
  output logic [3:0]   pcs_tx_ctrl,
  output logic         pcs_tx_group,
  output logic         pcs_tx_valid,
  input  logic         pcs_tx_ready,

  input  logic [255:0] pcs_rx_data,
  input  logic [3:0]   pcs_rx_ctrl,
  input  logic         pcs_rx_group,
  input  logic         pcs_rx_valid,

  output logic [255:0] cap_data,
  output logic [3:0]   cap_keep,
  output logic [3:0]   cap_sop,
  output logic [3:0]   cap_eop,
  output logic [23:0]  cap_channel,
  output logic [7:0]   cap_status,
  output logic         cap_valid,
  input  logic         cap_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import rtx_pkg::*;

  localparam int FAULT_INDEX_BITS = $clog2(FAULT_ENTRIES);

  // resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic core_reset_in_reg_n;
  logic reg_reset_in_core_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_sync_n (reg_rst_sync_n)
  );

  // each reset enters the other domain through two flops of its clock
  sync_bit u_core_reset_copy (
    .clk (reg_clk),
    .d   (core_rst_sync_n),
    .q   (core_reset_in_reg_n)
  );

  sync_bit u_reg_reset_copy (
    .clk (clk),
    .d   (reg_rst_sync_n),
    .q   (reg_reset_in_core_n)
  );

  // one reset register per region
  logic rst_control;
  logic rst_source;
  logic rst_replay;
  logic rst_output;
  logic rst_receive;
  logic rst_capture;
  logic rst_handshake;

  always_ff @(posedge clk) begin
    rst_control <= ~core_rst_sync_n;
    rst_source <= ~core_rst_sync_n;
    rst_replay <= ~core_rst_sync_n;
    rst_output <= ~core_rst_sync_n;
    rst_receive <= ~core_rst_sync_n;
    rst_capture <= ~core_rst_sync_n;
    rst_handshake <= ~core_rst_sync_n | ~reg_reset_in_core_n;
  end

  // register port and handshake
  logic        host_req;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_error;

  reg_port u_reg_port (
    .reg_clk             (reg_clk),
    .reg_rst_sync_n      (reg_rst_sync_n),
    .core_reset_in_reg_n (core_reset_in_reg_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .clk                 (clk),
    .core_rst            (rst_handshake),
    .host_req            (host_req),
    .host_write          (host_write),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_done           (host_done),
    .host_rdata          (host_rdata),
    .host_error          (host_error)
  );

  // configuration, status and counters
  logic                        tx_enable;
  logic                        replay_enable;
  logic                        request_enable;
  logic                        capture_enable;
  logic [7:0]                  script_start;
  logic [15:0]                 hold_limit;
  logic [63:0]                 tx_calendar;
  logic [63:0]                 rx_xon;
  logic                        capture_full;

  logic                        script_host_req;
  logic                        script_host_write;
  logic [7:0]                  script_host_addr;
  logic [63:0]                 script_host_wdata;
  logic                        script_host_done;
  logic [63:0]                 script_host_rdata;
  logic                        sequencer_busy;

  logic                        fault_write;
  logic [FAULT_INDEX_BITS-1:0] fault_index;
  logic [1:0]                  fault_field;
  logic [31:0]                 fault_wdata;
  logic [31:0]                 fault_rdata;

  logic                        replay_busy;
  logic                        replay_running;
  logic                        replay_holding;
  logic                        window_empty;
  logic [7:0]                  window_oldest;
  logic [7:0]                  window_last;
  logic                        request_waiting;
  logic [7:0]                  request_seq;
  logic                        request_taken;

  logic [3*COUNTERS-1:0]       events;

  csr #(
    .FAULT_ENTRIES (FAULT_ENTRIES)
  ) u_csr (
    .clk               (clk),
    .rst               (rst_control),
    .test_enable       (scan_en),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_done         (host_done),
    .host_rdata        (host_rdata),
    .host_error        (host_error),
    .tx_enable         (tx_enable),
    .replay_enable     (replay_enable),
    .request_enable    (request_enable),
    .capture_enable    (capture_enable),
    .script_start      (script_start),
    .hold_limit        (hold_limit),
    .tx_calendar       (tx_calendar),
    .script_host_req   (script_host_req),
    .script_host_write (script_host_write),
    .script_host_addr  (script_host_addr),
    .script_host_wdata (script_host_wdata),
    .script_host_done  (script_host_done),
    .script_host_rdata (script_host_rdata),
    .sequencer_busy    (sequencer_busy),
    .fault_write       (fault_write),
    .fault_index       (fault_index),
    .fault_field       (fault_field),
    .fault_wdata       (fault_wdata),
    .fault_rdata       (fault_rdata),
    .replay_running    (replay_running),
    .replay_holding    (replay_holding),
    .request_waiting   (request_waiting),
    .window_empty      (window_empty),
    .window_oldest     (window_oldest),
    .window_last       (window_last),
    .rx_xon            (rx_xon),
    .capture_full      (capture_full),
    .events            (events)
  );

  // script memory
  logic        script_ram_enable;
  logic        script_ram_write;
  logic [7:0]  script_ram_address;
  logic [63:0] script_ram_wdata;
  logic [63:0] script_ram_rdata;

  sram_256x64 u_script_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (script_ram_enable),
    .write       (script_ram_write),
    .address     (script_ram_address),
    .write_data  (script_ram_wdata),
    .read_data   (script_ram_rdata)
  );

  // new traffic
  logic       cmd_valid;
  logic       cmd_ready;
  logic [5:0] cmd_channel;
  logic [3:0] cmd_slot;
  logic [5:0] cmd_words;

  script_sequencer u_script_sequencer (
    .clk             (clk),
    .rst             (rst_source),
    .test_enable     (scan_en),
    .tx_enable       (tx_enable),
    .script_start    (script_start),
    .rx_xon          (rx_xon),
    .replay_busy     (replay_busy),
    .request_waiting (request_waiting),
    .busy            (sequencer_busy),
    .ram_enable      (script_ram_enable),
    .ram_write       (script_ram_write),
    .ram_address     (script_ram_address),
    .ram_wdata       (script_ram_wdata),
    .ram_rdata       (script_ram_rdata),
    .host_req        (script_host_req),
    .host_write      (script_host_write),
    .host_addr       (script_host_addr),
    .host_wdata      (script_host_wdata),
    .host_done       (script_host_done),
    .host_rdata      (script_host_rdata),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_channel     (cmd_channel),
    .cmd_slot        (cmd_slot),
    .cmd_words       (cmd_words)
  );

  logic         gen_advance;
  logic [3:0]   gen_a_slot;
  logic [2:0]   gen_a_take;
  logic [255:0] gen_a_words;
  logic [3:0]   gen_b_slot;
  logic [2:0]   gen_b_take;
  logic [255:0] gen_b_words;

  payload_generator u_payload_generator (
    .clk         (clk),
    .rst         (rst_source),
    .test_enable (scan_en),
    .advance     (gen_advance),
    .a_slot      (gen_a_slot),
    .a_take      (gen_a_take),
    .a_words     (gen_a_words),
    .b_slot      (gen_b_slot),
    .b_take      (gen_b_take),
    .b_words     (gen_b_words)
  );

  logic         fifo_almost_full;
  logic         new_valid;
  logic [255:0] new_data;
  logic [3:0]   new_ctrl;
  logic [3:0]   new_sop;
  logic [3:0]   new_eop;
  logic [7:0]   new_seq;
  logic [5:0]   new_channel;
  logic         new_open;
  logic         ev_tx_burst;

  burst_encoder u_burst_encoder (
    .clk          (clk),
    .rst          (rst_source),
    .test_enable  (scan_en),
    .stall        (fifo_almost_full),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_channel  (cmd_channel),
    .cmd_slot     (cmd_slot),
    .cmd_words    (cmd_words),
    .gen_advance  (gen_advance),
    .gen_a_slot   (gen_a_slot),
    .gen_a_take   (gen_a_take),
    .gen_a_words  (gen_a_words),
    .gen_b_slot   (gen_b_slot),
    .gen_b_take   (gen_b_take),
    .gen_b_words  (gen_b_words),
    .beat_valid   (new_valid),
    .beat_data    (new_data),
    .beat_ctrl    (new_ctrl),
    .beat_sop     (new_sop),
    .beat_eop     (new_eop),
    .beat_seq     (new_seq),
    .beat_channel (new_channel),
    .beat_open    (new_open),
    .ev_tx_burst  (ev_tx_burst)
  );

  // beat fifo, buffer access and replay
  logic         tx_advance;
  logic         rx_request_valid;
  logic [7:0]   rx_request_seq;
  logic         sel_beat;
  logic [255:0] sel_data;
  logic [3:0]   sel_ctrl;
  logic [3:0]   sel_to_idle;
  logic [3:0]   sel_strip_start;
  logic [3:0]   sel_strip_end;
  logic [3:0]   sel_fresh_crc;
  logic         ev_tx_replay;
  logic         ev_req_accepted;
  logic         ev_req_rejected;
  logic         ev_replay_abandoned;
  logic         ev_parity_error;

  replay_controller u_replay_controller (
    .clk                 (clk),
    .rst                 (rst_replay),
    .test_enable         (scan_en),
    .new_valid           (new_valid),
    .new_data            (new_data),
    .new_ctrl            (new_ctrl),
    .new_sop             (new_sop),
    .new_eop             (new_eop),
    .new_seq             (new_seq),
    .new_channel         (new_channel),
    .new_open            (new_open),
    .fifo_almost_full    (fifo_almost_full),
    .tx_advance          (tx_advance),
    .replay_enable       (replay_enable),
    .hold_limit          (hold_limit),
    .rx_xon              (rx_xon),
    .rx_request_valid    (rx_request_valid),
    .rx_request_seq      (rx_request_seq),
    .sel_beat            (sel_beat),
    .sel_data            (sel_data),
    .sel_ctrl            (sel_ctrl),
    .sel_to_idle         (sel_to_idle),
    .sel_strip_start     (sel_strip_start),
    .sel_strip_end       (sel_strip_end),
    .sel_fresh_crc       (sel_fresh_crc),
    .replay_busy         (replay_busy),
    .replay_running      (replay_running),
    .replay_holding      (replay_holding),
    .window_empty        (window_empty),
    .window_oldest       (window_oldest),
    .window_last         (window_last),
    .ev_tx_replay        (ev_tx_replay),
    .ev_req_accepted     (ev_req_accepted),
    .ev_req_rejected     (ev_req_rejected),
    .ev_replay_abandoned (ev_replay_abandoned),
    .ev_parity_error     (ev_parity_error)
  );

  // output finishing, faults and lanes
  logic [2:0] ev_faults;
  logic       ev_req_sent;

  lane_striper #(
    .FAULT_ENTRIES (FAULT_ENTRIES)
  ) u_lane_striper (
    .clk             (clk),
    .rst             (rst_output),
    .test_enable     (scan_en),
    .pcs_tx_ready    (pcs_tx_ready),
    .tx_advance      (tx_advance),
    .sel_beat        (sel_beat),
    .sel_data        (sel_data),
    .sel_ctrl        (sel_ctrl),
    .sel_to_idle     (sel_to_idle),
    .sel_strip_start (sel_strip_start),
    .sel_strip_end   (sel_strip_end),
    .sel_fresh_crc   (sel_fresh_crc),
    .tx_calendar     (tx_calendar),
    .request_waiting (request_waiting),
    .request_seq     (request_seq),
    .request_taken   (request_taken),
    .fault_write     (fault_write),
    .fault_index     (fault_index),
    .fault_field     (fault_field),
    .fault_wdata     (fault_wdata),
    .fault_rdata     (fault_rdata),
    .pcs_tx_data     (pcs_tx_data),
    .pcs_tx_ctrl     (pcs_tx_ctrl),
    .pcs_tx_group    (pcs_tx_group),
    .pcs_tx_valid    (pcs_tx_valid),
    .ev_faults       (ev_faults),
    .ev_req_sent     (ev_req_sent)
  );

  // receive checks
  logic         cb_valid;
  logic [255:0] cb_data;
  logic [3:0]   cb_keep;
  logic [3:0]   cb_sop;
  logic [3:0]   cb_eop;
  logic [23:0]  cb_channel;
  logic [5:0]   cb_status;
  logic         ev_rx_burst;
  logic [2:0]   ev_rx_crc_errors;
  logic         ev_rx_seq_error;
  logic         ev_rx_payload_error;
  logic [2:0]   ev_rx_framing_errors;
  logic [2:0]   ev_req_crc_ignored;

  receive_checker u_receive_checker (
    .clk                  (clk),
    .rst                  (rst_receive),
    .test_enable          (scan_en),
    .pcs_rx_data          (pcs_rx_data),
    .pcs_rx_ctrl          (pcs_rx_ctrl),
    .pcs_rx_group         (pcs_rx_group),
    .pcs_rx_valid         (pcs_rx_valid),
    .request_enable       (request_enable),
    .request_taken        (request_taken),
    .request_waiting      (request_waiting),
    .request_seq          (request_seq),
    .rx_request_valid     (rx_request_valid),
    .rx_request_seq       (rx_request_seq),
    .rx_xon               (rx_xon),
    .cb_valid             (cb_valid),
    .cb_data              (cb_data),
    .cb_keep              (cb_keep),
    .cb_sop               (cb_sop),
    .cb_eop               (cb_eop),
    .cb_channel           (cb_channel),
    .cb_status            (cb_status),
    .ev_rx_burst          (ev_rx_burst),
    .ev_rx_crc_errors     (ev_rx_crc_errors),
    .ev_rx_seq_error      (ev_rx_seq_error),
    .ev_rx_payload_error  (ev_rx_payload_error),
    .ev_rx_framing_errors (ev_rx_framing_errors),
    .ev_req_crc_ignored   (ev_req_crc_ignored)
  );

  logic ev_cap_dropped;

  capture_port u_capture_port (
    .clk            (clk),
    .rst            (rst_capture),
    .test_enable    (scan_en),
    .capture_enable (capture_enable),
    .cb_valid       (cb_valid),
    .cb_data        (cb_data),
    .cb_keep        (cb_keep),
    .cb_sop         (cb_sop),
    .cb_eop         (cb_eop),
    .cb_channel     (cb_channel),
    .cb_status      (cb_status),
    .cap_data       (cap_data),
    .cap_keep       (cap_keep),
    .cap_sop        (cap_sop),
    .cap_eop        (cap_eop),
    .cap_channel    (cap_channel),
    .cap_status     (cap_status),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .capture_full   (capture_full),
    .ev_cap_dropped (ev_cap_dropped)
  );

  // counter events
  always_comb begin
    events = '0;
    events[3*EV_TX_BURSTS +: 3] = {2'b0, ev_tx_burst};
    events[3*EV_TX_REPLAYS +: 3] = {2'b0, ev_tx_replay};
    events[3*EV_REQ_ACCEPTED +: 3] = {2'b0, ev_req_accepted};
    events[3*EV_REQ_REJECTED +: 3] = {2'b0, ev_req_rejected};
    events[3*EV_REQ_CRC_IGNORED +: 3] = ev_req_crc_ignored;
    events[3*EV_REPLAY_ABANDONED +: 3] = {2'b0, ev_replay_abandoned};
    events[3*EV_RX_BURSTS +: 3] = {2'b0, ev_rx_burst};
    events[3*EV_RX_CRC_ERRORS +: 3] = ev_rx_crc_errors;
    events[3*EV_RX_SEQ_ERRORS +: 3] = {2'b0, ev_rx_seq_error};
    events[3*EV_RX_PAYLOAD_ERRORS +: 3] = {2'b0, ev_rx_payload_error};
    events[3*EV_RX_FRAMING_ERRORS +: 3] = ev_rx_framing_errors;
    events[3*EV_REQ_SENT +: 3] = {2'b0, ev_req_sent};
    events[3*EV_CAP_DROPPED +: 3] = {2'b0, ev_cap_dropped};
    events[3*EV_FAULTS_INJECTED +: 3] = ev_faults;
    events[3*EV_PARITY_ERRORS +: 3] = {2'b0, ev_parity_error};
  end

  // scan chains are stitched in the layout, and their outputs are gated by scan_mode there
  assign scan_out = '0;

endmodule
