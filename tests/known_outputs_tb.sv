`timescale 1ns/1ps

module known_outputs_tb;

  localparam realtime CORE_PERIOD = 0.833;
  localparam realtime REGISTER_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 80.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 800;

  logic         clk;
  logic         rst_n;
  logic [255:0] pcs_tx_data;
  logic [3:0]   pcs_tx_ctrl;
  logic         pcs_tx_group;
  logic         pcs_tx_valid;
  logic         pcs_tx_ready;
  logic [255:0] pcs_rx_data;
  logic [3:0]   pcs_rx_ctrl;
  logic         pcs_rx_group;
  logic         pcs_rx_valid;
  logic [255:0] cap_data;
  logic [3:0]   cap_keep;
  logic [3:0]   cap_sop;
  logic [3:0]   cap_eop;
  logic [23:0]  cap_channel;
  logic [7:0]   cap_status;
  logic         cap_valid;
  logic         cap_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rtx_port dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_ctrl  (pcs_tx_ctrl),
    .pcs_tx_group (pcs_tx_group),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_ctrl  (pcs_rx_ctrl),
    .pcs_rx_group (pcs_rx_group),
    .pcs_rx_valid (pcs_rx_valid),
    .cap_data     (cap_data),
    .cap_keep     (cap_keep),
    .cap_sop      (cap_sop),
    .cap_eop      (cap_eop),
    .cap_channel  (cap_channel),
    .cap_status   (cap_status),
    .cap_valid    (cap_valid),
    .cap_ready    (cap_ready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks, the register clock started off the core clock's edges
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // functional mode
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // the far end sends back each transfer one cycle later, so the receive side sees real bursts
  int core_cycle;
  bit checking;
  bit undriven_ready;

  initial begin
    undriven_ready = $test$plusargs("undriven_ready");
    core_cycle = 0;
    pcs_tx_ready = 1'b0;
    pcs_rx_data = '0;
    pcs_rx_ctrl = '0;
    pcs_rx_group = 1'b0;
    pcs_rx_valid = 1'b0;
    cap_ready = 1'b0;
    forever begin
      @(negedge clk);
      core_cycle++;
      pcs_rx_valid = pcs_tx_valid === 1'b1;
      pcs_rx_data = pcs_rx_valid ? pcs_tx_data : '0;
      pcs_rx_ctrl = pcs_rx_valid ? pcs_tx_ctrl : '0;
      pcs_rx_group = pcs_rx_valid ? pcs_tx_group : 1'b0;
      pcs_tx_ready = undriven_ready ? 1'bz : core_cycle % 53 != 0;
      cap_ready = core_cycle % 7 != 3;
    end
  end

  // every output but the data buses, from the end of reset on
  int checks;
  int unknown;
  int unknown_by_output [string];
  int offered;
  int transfers;

  task automatic check_known(string name, logic [31:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_by_output.exists(name)) begin
        unknown_by_output[name] = 0;
        $display("known outputs: %s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown_by_output[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known("pcs_tx_ctrl", pcs_tx_ctrl);
      check_known("pcs_tx_group", pcs_tx_group);
      check_known("pcs_tx_valid", pcs_tx_valid);
      check_known("cap_keep", cap_keep);
      check_known("cap_sop", cap_sop);
      check_known("cap_eop", cap_eop);
      check_known("cap_channel", cap_channel);
      check_known("cap_status", cap_status);
      check_known("cap_valid", cap_valid);
      check_known("reg_ack", reg_ack);
      check_known("reg_error", reg_error);
      check_known("scan_out", scan_out);
      transfers += pcs_tx_valid === 1'b1;
      offered += cap_valid === 1'b1 && cap_ready === 1'b1;
    end
  end

  // register port, four-phase handshake on reg_clk
  int accesses;
  int refused;

  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("known outputs: no acknowledge for address 0x%03h", address);
      refused++;
    end
    rdata = reg_rdata;
    if (reg_error === 1'b1)
      refused++;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 128) begin
      @(negedge reg_clk);
      waited++;
    end
    accesses++;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic write_script(int address, logic [63:0] word);
    write_register(12'h008, address);
    write_register(12'h009, word[31:0]);
    write_register(12'h00A, word[63:32]);
    write_register(12'h00B, 32'd1);
  endtask

  initial begin
    logic [31:0] identity;
    logic [31:0] unmapped;
    checks = 0;
    unknown = 0;
    offered = 0;
    transfers = 0;
    accesses = 0;
    refused = 0;
    checking = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // both resets at their minimum length
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // two descriptors of bursts with a wait between them
    write_script(0, {4'd1, 6'd0, 6'd5, 4'd0, 4'd3, 3'd0, 5'd7, 16'd0, 16'd3});
    write_script(1, {4'd2, 28'd0, 32'd20});
    write_script(2, {4'd1, 6'd0, 6'd9, 4'd0, 4'd1, 3'd0, 5'd11, 16'd0, 16'd1});
    write_script(3, 64'd0);
    access(1'b0, 12'h000, 32'd0, identity);
    write_register(12'h001, 32'hF);
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // an access that fails, then idle again
    access(1'b1, 12'h7FF, 32'd0, unmapped);
    write_register(12'h001, 32'h8);
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("known outputs: %0d checks of 12 outputs over %0.0f ns, %0d transfers, %0d capture beats taken, %0d register accesses, identity 0x%08h",
      checks, $realtime - RESET_LENGTH, transfers, offered, accesses, identity);
    if (identity !== 32'h494C4B52 || refused != 1 || offered == 0)
      $error("known outputs: the traffic did not run as planned (identity 0x%08h, %0d accesses refused, %0d capture beats)",
        identity, refused, offered);
    foreach (unknown_by_output[name])
      $display("known outputs: %s unknown in %0d of %0d cycles", name, unknown_by_output[name], checks / 12);
    if (unknown != 0)
      $error("known outputs: %0d unknown values", unknown);
    else
      $display("known outputs: passed");
    $finish;
  end

endmodule
