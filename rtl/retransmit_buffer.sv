module retransmit_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         advance,

  input  logic         access_enable,
  input  logic         access_write,
  input  logic [8:0]   access_address,
  input  logic [255:0] write_data,
  input  logic [33:0]  write_flags,

  output logic [255:0] written_data,
  output logic [3:0]   written_ctrl,
  output logic [255:0] read_data,
  output logic [3:0]   read_ctrl,
  output logic [3:0]   read_parity
);

  // address, enable and write data at the macros
  logic [1:0]  bank_enable;
  logic        write_enable;
  logic [7:0]  row;
  logic        write_clk;
  logic [33:0] written_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
    end else if (advance) begin
      bank_enable[0] <= access_enable && !access_address[8];
      bank_enable[1] <= access_enable && access_address[8];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_enable <= access_write;
      row <= access_address[7:0];
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    written_data <= write_data;
    written_flags <= write_flags;
  end

  assign written_ctrl = written_flags[3:0];

  // macros
  logic [1:0]   macro_enable;
  logic [255:0] bank_data [2];
  logic [33:0]  bank_flags [2];

  assign macro_enable = bank_enable & {2{advance}};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      sram_256x64 u_buffer_data (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (macro_enable[bank]),
        .write       (write_enable),
        .address     (row),
        .write_data  (written_data[64*slot +: 64]),
        .read_data   (bank_data[bank][64*slot +: 64])
      );
    end

    sram_256x34 u_buffer_flags (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (macro_enable[bank]),
      .write       (write_enable),
      .address     (row),
      .write_data  (written_flags),
      .read_data   (bank_flags[bank])
    );
  end

  // read result, kept aside when the stage stalls
  logic         read_due;
  logic         read_bank;
  logic         read_kept;
  logic [255:0] kept_data;
  logic [7:0]   kept_flags;
  logic [255:0] result_data;
  logic [7:0]   result_flags;
  logic         keep_clk;
  logic         result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_due <= 1'b0;
      read_kept <= 1'b0;
    end else if (advance) begin
      read_due <= |bank_enable && !write_enable;
      read_kept <= 1'b0;
    end else if (read_due) begin
      read_kept <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_bank <= bank_enable[1];
    end
  end

  // The macro output is undefined after a cycle without access, so a read that
  // reaches it during a stall is copied aside in the first stalled cycle.
  clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (!advance && read_due && !read_kept),
    .test_enable (test_enable),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    kept_data <= bank_data[read_bank];
    kept_flags <= {bank_flags[read_bank][29:26], bank_flags[read_bank][3:0]};
  end

  always_comb begin
    result_data = bank_data[read_bank];
    result_flags = {bank_flags[read_bank][29:26], bank_flags[read_bank][3:0]};
    if (read_kept) begin
      result_data = kept_data;
      result_flags = kept_flags;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance && read_due),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_data <= result_data;
    read_parity <= result_flags[7:4];
    read_ctrl <= result_flags[3:0];
  end

endmodule
