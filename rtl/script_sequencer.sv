module script_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        tx_enable,
  input  logic [7:0]  script_start,
  input  logic [63:0] rx_xon,
  input  logic        replay_busy,
  input  logic        request_waiting,
  output logic        busy,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [7:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic        host_done,
  output logic [63:0] host_rdata,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [5:0]  cmd_channel,
  output logic [3:0]  cmd_slot,
  output logic [5:0]  cmd_words
);

  localparam logic [3:0] OP_BURST = 4'd1;
  localparam logic [3:0] OP_WAIT = 4'd2;
  localparam logic [3:0] OP_JUMP = 4'd3;
  localparam int QUEUE_DEPTH = 3;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_BURST,
    KIND_WAIT,
    KIND_END
  } kind_t;

  // the value of a burst holds channel, slot, payload words and further bursts, that of a wait its cycles
  typedef struct packed {
    kind_t       kind;
    logic [31:0] value;
  } descriptor_t;

  logic running;
  logic armed;
  logic start;
  logic stop;

  assign busy = running;
  assign start = ~running & tx_enable & armed;

  // descriptor decode
  logic        fetch_arrived;
  logic [3:0]  opcode;
  logic [4:0]  words_minus_one;
  logic [5:0]  burst_words;
  logic [15:0] jump_count;
  logic [15:0] loop_count;
  logic        is_jump;
  logic        jump_taken;
  logic        is_end;
  descriptor_t decoded;
  logic        push;

  assign opcode = ram_rdata[63:60];
  assign words_minus_one = ram_rdata[36:32];
  assign burst_words = (words_minus_one < 5'd3) ? 6'd4 : {1'b0, words_minus_one} + 6'd1;
  assign jump_count = ram_rdata[31:16];
  assign is_jump = fetch_arrived & (opcode == OP_JUMP);
  assign jump_taken = is_jump & ((jump_count == 16'd0) | (loop_count != jump_count));
  assign is_end = fetch_arrived & (opcode != OP_BURST) & (opcode != OP_WAIT) & (opcode != OP_JUMP);
  assign push = fetch_arrived & ~is_jump;

  always_comb begin
    decoded.kind = KIND_END;
    decoded.value = ram_rdata[31:0];
    if (opcode == OP_BURST) begin
      decoded.kind = KIND_BURST;
      decoded.value = {ram_rdata[53:48], ram_rdata[43:40], burst_words, ram_rdata[15:0]};
    end else if (opcode == OP_WAIT) begin
      decoded.kind = KIND_WAIT;
    end
  end

  // descriptor queue, head in entry 0
  descriptor_t queue [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        pop;
  descriptor_t head;

  assign head = queue[0];

  // executing descriptor
  kind_t       exec_kind;
  logic [5:0]  exec_channel;
  logic [3:0]  exec_slot;
  logic [5:0]  exec_words;
  logic [31:0] exec_count;
  logic        gate;
  logic        accept;
  logic        finish;
  logic        load;

  assign cmd_valid = (exec_kind == KIND_BURST) & gate;
  assign cmd_channel = exec_channel;
  assign cmd_slot = exec_slot;
  assign cmd_words = exec_words;
  assign accept = cmd_valid & cmd_ready;

  always_comb begin
    case (exec_kind)
      KIND_BURST: finish = accept & (exec_count[15:0] == 16'd0);
      KIND_WAIT: finish = exec_count[31:1] == 31'd0;
      default: finish = 1'b1;
    endcase
  end

  assign load = running & finish & (queue_count != 2'd0);
  assign pop = load & ~stop;

  // an offered burst is either taken or withdrawn before the sequencer stops
  assign stop = running & ((load & (head.kind == KIND_END)) | (~tx_enable & (~cmd_valid | cmd_ready)));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end
      if (!tx_enable) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_kind <= KIND_NONE;
    end else if (start || stop) begin
      exec_kind <= KIND_NONE;
    end else if (load) begin
      exec_kind <= head.kind;
    end else if (finish) begin
      exec_kind <= KIND_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      exec_channel <= head.value[31:26];
      exec_slot <= head.value[25:22];
      exec_words <= head.value[21:16];
    end
  end

  // a burst counts down the low half alone and a wait the whole word, so each half has its own gate
  logic        waiting;
  logic [31:0] count_decremented;
  logic        count_low_clk;
  logic        count_high_clk;
  logic [15:0] count_low;
  logic [15:0] count_high;

  assign waiting = exec_kind == KIND_WAIT;
  assign count_decremented = exec_count - 32'd1;

  clock_gate u_count_low_gate (
    .clk         (clk),
    .enable      (load | accept | waiting),
    .test_enable (test_enable),
    .gated_clk   (count_low_clk)
  );

  always_ff @(posedge count_low_clk) begin
    if (load) begin
      count_low <= head.value[15:0];
    end else begin
      count_low <= count_decremented[15:0];
    end
  end

  clock_gate u_count_high_gate (
    .clk         (clk),
    .enable      (load | waiting),
    .test_enable (test_enable),
    .gated_clk   (count_high_clk)
  );

  always_ff @(posedge count_high_clk) begin
    if (load) begin
      count_high <= head.value[31:16];
    end else begin
      count_high <= count_decremented[31:16];
    end
  end

  assign exec_count = {count_high, count_low};

  // xon, replay and request gate for the burst offered next cycle. the offer is withdrawn when the
  // gate closes, so an xoff also holds back a burst that is waiting for the encoder.
  always_ff @(posedge clk) begin
    if (rst) begin
      gate <= 1'b0;
    end else begin
      gate <= (load ? rx_xon[head.value[31:26]] : rx_xon[exec_channel]) & ~replay_busy & ~request_waiting;
    end
  end

  always_comb begin
    queue_count_next = queue_count;
    if (start || stop) begin
      queue_count_next = 2'd0;
    end else if (push && !pop) begin
      queue_count_next = queue_count + 2'd1;
    end else if (pop && !push) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // one gated clock per entry. an entry takes the decoded word or, on a pop, the entry behind it
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        write;
    logic        entry_clk;
    descriptor_t value;

    assign write = push & (entry == int'(queue_count) - int'(pop));

    if (entry < QUEUE_DEPTH - 1) begin : g_shift
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write | pop),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (write) begin
          value <= decoded;
        end else begin
          value <= queue[entry + 1];
        end
      end
    end else begin : g_last
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= decoded;
      end
    end

    assign queue[entry] = value;
  end

  // fetch runs ahead in address order and resolves a jump when its word arrives. a one-entry target
  // buffer sends the read after a jump seen before to its target, so a loop costs one read a pass.
  logic       fetching;
  logic       fetch_issued;
  logic       issue;
  logic [7:0] fetch_address;
  logic [7:0] issue_address;
  logic       predict_target;
  logic       target_known;
  logic [7:0] known_jump;
  logic [7:0] known_target;
  logic       issued_predicted;
  logic [7:0] arrived_address;
  logic       arrived_predicted;
  logic       redirect;
  logic [7:0] redirect_address;

  assign redirect = is_jump & (jump_taken != arrived_predicted);
  assign redirect_address = jump_taken ? ram_rdata[7:0] : arrived_address + 8'd1;

  always_comb begin
    if (redirect) begin
      issue_address = redirect_address;
    end else if (predict_target) begin
      issue_address = known_target;
    end else begin
      issue_address = fetch_address;
    end
  end

  assign issue = running & fetching & ~is_end & (int'(queue_count_next) + int'(fetch_issued) < QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching <= 1'b0;
      fetch_issued <= 1'b0;
      fetch_arrived <= 1'b0;
      loop_count <= 16'd0;
      target_known <= 1'b0;
    end else begin
      fetch_issued <= issue;
      fetch_arrived <= fetch_issued & running & ~stop & ~is_end & ~redirect;
      if (start) begin
        fetching <= 1'b1;
      end else if (stop || is_end) begin
        fetching <= 1'b0;
      end
      if (start) begin
        loop_count <= 16'd0;
      end else if (is_jump && jump_count != 16'd0) begin
        loop_count <= jump_taken ? loop_count + 16'd1 : 16'd0;
      end
      if (start) begin
        target_known <= 1'b0;
      end else if (jump_taken) begin
        target_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (jump_taken) begin
      known_jump <= arrived_address;
      known_target <= ram_rdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_address <= script_start;
      predict_target <= 1'b0;
    end else if (issue) begin
      fetch_address <= issue_address + 8'd1;
      predict_target <= target_known & (known_jump == issue_address);
    end else if (redirect) begin
      fetch_address <= redirect_address;
      predict_target <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_predicted <= target_known & (known_jump == issue_address);
    end
  end

  logic arrival_clk;

  clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (fetch_issued),
    .test_enable (test_enable),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrived_address <= ram_address;
    arrived_predicted <= issued_predicted;
  end

  // script memory port, host window while idle
  logic host_access;
  logic host_wait;
  logic host_wait_read;
  logic host_ready;
  logic host_ready_read;

  assign host_access = host_req & ~running;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= 8'd0;
    end else begin
      ram_enable <= host_access | issue;
      ram_write <= host_access & host_write;
      if (host_access) begin
        ram_address <= host_addr;
      end else if (issue) begin
        ram_address <= issue_address;
      end
    end
  end

  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (host_access),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= host_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_wait <= 1'b0;
      host_wait_read <= 1'b0;
      host_ready <= 1'b0;
      host_ready_read <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_wait <= host_req;
      host_wait_read <= host_access & ~host_write;
      host_ready <= host_wait;
      host_ready_read <= host_wait_read;
      host_done <= host_ready;
    end
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (host_ready),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    host_rdata <= host_ready_read ? ram_rdata : 64'd0;
  end

endmodule
