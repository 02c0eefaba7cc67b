module capture_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         capture_enable,

  input  logic         cb_valid,
  input  logic [255:0] cb_data,
  input  logic [3:0]   cb_keep,
  input  logic [3:0]   cb_sop,
  input  logic [3:0]   cb_eop,
  input  logic [23:0]  cb_channel,
  input  logic [5:0]   cb_status,

  output logic [255:0] cap_data,
  output logic [3:0]   cap_keep,
  output logic [3:0]   cap_sop,
  output logic [3:0]   cap_eop,
  output logic [23:0]  cap_channel,
  output logic [7:0]   cap_status,
  output logic         cap_valid,
  input  logic         cap_ready,

  output logic         capture_full,
  output logic         ev_cap_dropped
);

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   keep;
    logic [3:0]   sop;
    logic [3:0]   eop;
    logic [23:0]  channel;
    logic [6:0]   status;
  } beat_t;

  // eight beats in all: the queue, the skid and the output register
  localparam int CAPACITY = 8;
  localparam int QUEUE_DEPTH = CAPACITY - 3;

  logic [2:0] queue_count;
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [1:0] skid_count;
  logic       skid_write;
  logic       skid_read;
  logic       dropped;

  // admission
  logic full;
  logic push;
  logic drop;

  assign full = (queue_count == 3'(QUEUE_DEPTH)) & (skid_count == 2'd2) & cap_valid;
  assign push = cb_valid & capture_enable & ~full;
  assign drop = cb_valid & capture_enable & full;
  assign capture_full = full;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
      ev_cap_dropped <= 1'b0;
    end else begin
      dropped <= drop | (dropped & ~push);
      ev_cap_dropped <= drop;
    end
  end

  // queue
  beat_t      incoming;
  beat_t      queue [QUEUE_DEPTH];
  logic       pop;

  assign incoming = '{data: cb_data, keep: cb_keep, sop: cb_sop, eop: cb_eop, channel: cb_channel,
                      status: {dropped, cb_status}};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic  entry_clock;
    beat_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_write == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= incoming;
    end

    assign queue[i] = entry;
  end

  // the skid state is registered, so the queue never waits on cap_ready
  assign pop = (queue_count != 3'd0) & ((skid_count != 2'd2) | ~cap_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
      if (push) begin
        queue_write <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      end
    end
  end

  // skid
  beat_t skid [2];
  beat_t queue_head;

  always_comb begin
    queue_head = queue[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_read == 3'(i)) begin
        queue_head = queue[i];
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic  entry_clock;
    beat_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pop && skid_write == 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= queue_head;
    end

    assign skid[i] = entry;
  end

  // output register, enabled by cap_ready in the same cycle
  logic  skid_ready;
  logic  output_enable;
  logic  output_clock;
  beat_t skid_head;
  beat_t offered;

  assign skid_ready = skid_count != 2'd0;
  assign skid_head = skid[skid_read];
  assign output_enable = skid_ready & (cap_ready | ~cap_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, pop} - {1'b0, output_enable};
      skid_write <= skid_write ^ pop;
      skid_read <= skid_read ^ output_enable;
      if (cap_ready | ~cap_valid) begin
        cap_valid <= skid_ready;
      end
    end
  end

  // the gate also opens in reset, so that the flags are known before the first beat
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable | rst),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    offered.data <= skid_head.data;
    if (rst) begin
      offered.keep <= '0;
      offered.sop <= '0;
      offered.eop <= '0;
      offered.channel <= '0;
      offered.status <= '0;
    end else begin
      offered.keep <= skid_head.keep;
      offered.sop <= skid_head.sop;
      offered.eop <= skid_head.eop;
      offered.channel <= skid_head.channel;
      offered.status <= skid_head.status;
    end
  end

  assign cap_data = offered.data;
  assign cap_keep = offered.keep;
  assign cap_sop = offered.sop;
  assign cap_eop = offered.eop;
  assign cap_channel = offered.channel;
  assign cap_status = {1'b0, offered.status};

endmodule
