module csr #(
  parameter int FAULT_ENTRIES = 16
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,

  input  logic                             host_req,
  input  logic                             host_write,
  input  logic [11:0]                      host_addr,
  input  logic [31:0]                      host_wdata,
  output logic                             host_done,
  output logic [31:0]                      host_rdata,
  output logic                             host_error,

  output logic                             tx_enable,
  output logic                             replay_enable,
  output logic                             request_enable,
  output logic                             capture_enable,
  output logic [7:0]                       script_start,
  output logic [15:0]                      hold_limit,
  output logic [63:0]                      tx_calendar,

  output logic                             script_host_req,
  output logic                             script_host_write,
  output logic [7:0]                       script_host_addr,
  output logic [63:0]                      script_host_wdata,
  input  logic                             script_host_done,
  input  logic [63:0]                      script_host_rdata,
  input  logic                             sequencer_busy,

  output logic                             fault_write,
  output logic [$clog2(FAULT_ENTRIES)-1:0] fault_index,
  output logic [1:0]                       fault_field,
  output logic [31:0]                      fault_wdata,
  input  logic [31:0]                      fault_rdata,

  input  logic                             replay_running,
  input  logic                             replay_holding,
  input  logic                             request_waiting,
  input  logic                             window_empty,
  input  logic [7:0]                       window_oldest,
  input  logic [7:0]                       window_last,
  input  logic [63:0]                      rx_xon,
  input  logic                             capture_full,

  input  logic [3*rtx_pkg::COUNTERS-1:0]   events
);

  import rtx_pkg::*;

  localparam int INDEX_BITS = $clog2(FAULT_ENTRIES);
  localparam logic [31:0] ID_VALUE = 32'h494C4B52;
  localparam logic [7:0]  REVISION_MAJOR = 8'd1;
  localparam logic [7:0]  REVISION_MINOR = 8'd4;
  localparam logic [3:0]  REVISION_METAL = 4'd0;

  // register addresses
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h001;
  localparam int ADDR_STATUS = 'h002;
  localparam int ADDR_SCRIPT_START = 'h003;
  localparam int ADDR_HOLD_LIMIT = 'h004;
  localparam int ADDR_PARAMS = 'h005;
  localparam int ADDR_REVISION = 'h006;
  localparam int ADDR_SCRIPT_ADDR = 'h008;
  localparam int ADDR_SCRIPT_DATA_LO = 'h009;
  localparam int ADDR_SCRIPT_DATA_HI = 'h00A;
  localparam int ADDR_SCRIPT_CMD = 'h00B;
  localparam int ADDR_TX_CALENDAR_LO = 'h00C;
  localparam int ADDR_TX_CALENDAR_HI = 'h00D;
  localparam int ADDR_RX_CALENDAR_LO = 'h00E;
  localparam int ADDR_RX_CALENDAR_HI = 'h00F;
  localparam int ADDR_COUNTERS = 'h010;

  // REVISION has no select flip-flop: it is decoded from the held address
  localparam logic [31:0] LISTED = 32'h7FFF_FF3F;
  localparam logic [31:0] MAPPED = LISTED | (32'h1 << ADDR_REVISION);
  localparam logic [31:0] READ_ONLY = (32'h1 << ADDR_ID) | (32'h1 << ADDR_STATUS) | (32'h1 << ADDR_PARAMS)
                                    | (32'h1 << ADDR_REVISION) | (32'h1 << ADDR_RX_CALENDAR_LO)
                                    | (32'h1 << ADDR_RX_CALENDAR_HI);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    SCRIPT_WAIT
  } phase_t;

  phase_t      phase;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  logic [31:0] select;
  logic        select_fault;
  logic        invalid;
  logic        command_write;
  logic        command_read;

  logic        error;
  logic        script_command;
  logic        write_enable;
  logic [31:0] read_value;

  logic [31:0] script_data_lo;
  logic [31:0] script_data_hi;
  logic [7:0]  script_addr;

  logic [3*COUNTERS-1:0] events_q;
  logic [31:0]           counter [COUNTERS];

  // access capture
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (host_req),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= host_write;
    access_addr <= host_addr;
    access_wdata <= host_wdata;
  end

  // decode
  logic decode_clk;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (phase == DECODE),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    select <= '0;
    select_fault <= 1'b0;
    invalid <= 1'b1;
    if (access_addr[11:5] == '0) begin
      select[access_addr[4:0]] <= LISTED[access_addr[4:0]];
      invalid <= ~MAPPED[access_addr[4:0]] | (access_write & READ_ONLY[access_addr[4:0]]);
    end else if (access_addr[11:8] == 4'h1 && int'(access_addr[7:2]) < FAULT_ENTRIES
                 && access_addr[1:0] != 2'd3) begin
      select_fault <= 1'b1;
      invalid <= 1'b0;
    end
    command_write <= access_wdata == 32'd1;
    command_read <= access_wdata == 32'd2;
  end

  assign error = invalid | (access_write & select[ADDR_SCRIPT_CMD] & (sequencer_busy | tx_enable));
  assign write_enable = (phase == EXECUTE) & access_write & ~error;
  assign script_command = write_enable & select[ADDR_SCRIPT_CMD] & (command_write | command_read);

  // metal revision, one kept tie pair a bit
  logic [3:0] metal_revision;

  for (genvar i = 0; i < 4; i++) begin : g_metal
    metal_tie #(
      .VALUE (REVISION_METAL[i])
    ) u_tie (
      .value (metal_revision[i])
    );
  end

  // read select
  always_comb begin
    read_value = '0;
    if (access_addr == 12'(ADDR_REVISION)) begin
      read_value = read_value | {REVISION_MAJOR, REVISION_MINOR, 12'd0, metal_revision};
    end
    if (select[ADDR_ID]) begin
      read_value = read_value | ID_VALUE;
    end
    if (select[ADDR_CONTROL]) begin
      read_value = read_value | {28'd0, capture_enable, request_enable, replay_enable, tx_enable};
    end
    if (select[ADDR_STATUS]) begin
      read_value = read_value | {8'd0, window_last, window_oldest, 2'd0, capture_full, window_empty,
                                 request_waiting, replay_holding, replay_running, sequencer_busy};
    end
    if (select[ADDR_SCRIPT_START]) begin
      read_value = read_value | {24'd0, script_start};
    end
    if (select[ADDR_HOLD_LIMIT]) begin
      read_value = read_value | {16'd0, hold_limit};
    end
    if (select[ADDR_PARAMS]) begin
      read_value = read_value | 32'(FAULT_ENTRIES);
    end
    if (select[ADDR_SCRIPT_ADDR]) begin
      read_value = read_value | {24'd0, script_addr};
    end
    if (select[ADDR_SCRIPT_DATA_LO]) begin
      read_value = read_value | script_data_lo;
    end
    if (select[ADDR_SCRIPT_DATA_HI]) begin
      read_value = read_value | script_data_hi;
    end
    if (select[ADDR_TX_CALENDAR_LO]) begin
      read_value = read_value | tx_calendar[31:0];
    end
    if (select[ADDR_TX_CALENDAR_HI]) begin
      read_value = read_value | tx_calendar[63:32];
    end
    if (select[ADDR_RX_CALENDAR_LO]) begin
      read_value = read_value | rx_xon[31:0];
    end
    if (select[ADDR_RX_CALENDAR_HI]) begin
      read_value = read_value | rx_xon[63:32];
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (select[ADDR_COUNTERS + i]) begin
        read_value = read_value | counter[i];
      end
    end
    if (select_fault) begin
      read_value = read_value | fault_rdata;
    end
  end

  // sequence and answer
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      host_done <= 1'b0;
      script_host_req <= 1'b0;
    end else begin
      host_done <= 1'b0;
      script_host_req <= 1'b0;
      if (host_req) begin
        phase <= DECODE;
      end else begin
        case (phase)
          DECODE: begin
            phase <= EXECUTE;
          end
          EXECUTE: begin
            if (script_command) begin
              script_host_req <= 1'b1;
              phase <= SCRIPT_WAIT;
            end else begin
              host_done <= 1'b1;
              phase <= IDLE;
            end
          end
          SCRIPT_WAIT: begin
            if (script_host_done) begin
              host_done <= 1'b1;
              phase <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (phase == EXECUTE),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    host_rdata <= (access_write | error) ? '0 : read_value;
    host_error <= error;
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_enable <= 1'b0;
      replay_enable <= 1'b0;
      request_enable <= 1'b0;
      capture_enable <= 1'b0;
    end else if (write_enable && select[ADDR_CONTROL]) begin
      {capture_enable, request_enable, replay_enable, tx_enable} <= access_wdata[3:0];
    end
  end

  logic script_start_clk;
  logic hold_limit_clk;
  logic script_addr_clk;

  clock_gate u_script_start_gate (
    .clk         (clk),
    .enable      (rst | (write_enable & select[ADDR_SCRIPT_START])),
    .test_enable (test_enable),
    .gated_clk   (script_start_clk)
  );

  always_ff @(posedge script_start_clk) begin
    if (rst) begin
      script_start <= '0;
    end else begin
      script_start <= access_wdata[7:0];
    end
  end

  clock_gate u_hold_limit_gate (
    .clk         (clk),
    .enable      (rst | (write_enable & select[ADDR_HOLD_LIMIT])),
    .test_enable (test_enable),
    .gated_clk   (hold_limit_clk)
  );

  always_ff @(posedge hold_limit_clk) begin
    if (rst) begin
      hold_limit <= 16'd4096;
    end else begin
      hold_limit <= access_wdata[15:0];
    end
  end

  clock_gate u_script_addr_gate (
    .clk         (clk),
    .enable      (rst | (write_enable & select[ADDR_SCRIPT_ADDR])),
    .test_enable (test_enable),
    .gated_clk   (script_addr_clk)
  );

  always_ff @(posedge script_addr_clk) begin
    if (rst) begin
      script_addr <= '0;
    end else begin
      script_addr <= access_wdata[7:0];
    end
  end

  // transmit calendar halves
  logic        calendar_low_clk;
  logic        calendar_high_clk;
  logic [31:0] calendar_low;
  logic [31:0] calendar_high;

  clock_gate u_calendar_low_gate (
    .clk         (clk),
    .enable      (rst | (write_enable & select[ADDR_TX_CALENDAR_LO])),
    .test_enable (test_enable),
    .gated_clk   (calendar_low_clk)
  );

  always_ff @(posedge calendar_low_clk) begin
    if (rst) begin
      calendar_low <= '1;
    end else begin
      calendar_low <= access_wdata;
    end
  end

  clock_gate u_calendar_high_gate (
    .clk         (clk),
    .enable      (rst | (write_enable & select[ADDR_TX_CALENDAR_HI])),
    .test_enable (test_enable),
    .gated_clk   (calendar_high_clk)
  );

  always_ff @(posedge calendar_high_clk) begin
    if (rst) begin
      calendar_high <= '1;
    end else begin
      calendar_high <= access_wdata;
    end
  end

  assign tx_calendar = {calendar_high, calendar_low};

  // script window
  logic script_read_done;
  logic data_lo_clk;
  logic data_hi_clk;

  assign script_read_done = (phase == SCRIPT_WAIT) & script_host_done & ~script_host_write;

  clock_gate u_data_lo_gate (
    .clk         (clk),
    .enable      (rst | script_read_done | (write_enable & select[ADDR_SCRIPT_DATA_LO])),
    .test_enable (test_enable),
    .gated_clk   (data_lo_clk)
  );

  always_ff @(posedge data_lo_clk) begin
    if (rst) begin
      script_data_lo <= '0;
    end else if (script_read_done) begin
      script_data_lo <= script_host_rdata[31:0];
    end else begin
      script_data_lo <= access_wdata;
    end
  end

  clock_gate u_data_hi_gate (
    .clk         (clk),
    .enable      (rst | script_read_done | (write_enable & select[ADDR_SCRIPT_DATA_HI])),
    .test_enable (test_enable),
    .gated_clk   (data_hi_clk)
  );

  always_ff @(posedge data_hi_clk) begin
    if (rst) begin
      script_data_hi <= '0;
    end else if (script_read_done) begin
      script_data_hi <= script_host_rdata[63:32];
    end else begin
      script_data_hi <= access_wdata;
    end
  end

  assign script_host_write = command_write;
  assign script_host_addr = script_addr;
  assign script_host_wdata = {script_data_hi, script_data_lo};

  // fault entries
  assign fault_write = write_enable & select_fault;
  assign fault_index = access_addr[2 +: INDEX_BITS];
  assign fault_field = access_addr[1:0];
  assign fault_wdata = access_wdata;

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] count;

    assign clear = rst | (write_enable & select[ADDR_COUNTERS + i]);

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (clear | (|events_q[3*i +: 3])),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(events_q[3*i +: 3]);
      end
    end

    assign counter[i] = count;
  end

endmodule
