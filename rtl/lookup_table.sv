// Lookup table
module lookup_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        issue,
  input  logic [31:0] issue_event,
  input  logic [5:0]  issue_map,
  output logic        access_pending,
  output logic [1:0]  in_flight,
  output logic        result_valid,
  output logic        result_parity_ok,
  output logic        result_single,
  output logic        result_double,
  output logic [9:0]  result_index,
  output logic [14:0] result_timestamp,
  output logic [5:0]  result_map,
  output logic [15:0] result_target,
  output logic [4:0]  result_mask,
  output logic [7:0]  result_delay,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [9:0]  table_index,
  input  logic        table_upper,
  input  logic [31:0] table_wdata,
  input  logic        raw,
  output logic        table_done,
  output logic [31:0] table_rdata
);

  logic        stage_request;
  logic        access_request;
  logic        access_clk;
  logic        access_write;
  logic [9:0]  access_index;
  logic        access_upper;
  logic [63:0] access_data;
  logic [31:0] staged;
  logic [63:0] encoded;
  logic        stage_done;
  logic        write_done;
  logic        read_first;
  logic        read_second;
  logic        sram_allowed;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_read;
  logic [1:0]  capture_clk;
  logic [1:0][63:0] read_data;
  logic [1:0][63:0] captured;
  logic        stage1_valid;
  logic        stage1_select;
  logic        stage1_parity_ok;
  logic [9:0]  stage1_index;
  logic [14:0] stage1_timestamp;
  logic [5:0]  stage1_map;
  logic        stage2_valid;
  logic        stage2_select;
  logic        stage2_parity_ok;
  logic [9:0]  stage2_index;
  logic [14:0] stage2_timestamp;
  logic [5:0]  stage2_map;
  logic [63:0] selected;
  logic [28:0] corrected;
  logic        single_error;
  logic        double_error;

  // Split upper-word staging from accesses that need the SRAM
  assign stage_request = table_request && table_write && table_upper;
  assign access_request = table_request && !(table_write && table_upper);

  // Stage the upper word
  config_register #(
    .WIDTH(32)
  ) u_staged (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (stage_request),
    .data   (table_wdata),
    .value  (staged)
  );

  // Encode the entry for a commit
  secded_encoder u_encoder (
    .data    ({staged[24:0], table_wdata}),
    .codeword(encoded)
  );

  // Hold the access for its SRAM cycle
  // These registers drive the SRAM pins, so they carry no asynchronous reset.
  clock_gate u_access_gate (
    .clk      (clk),
    .enable   (access_request),
    .scan_en  (scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= table_write;
    access_index <= table_index;
    access_upper <= table_upper;
    access_data <= raw ? {staged, table_wdata} : encoded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= access_request;
    end
  end

  // Drive both banks
  // Shift and test capture never enable a macro.
  assign sram_allowed = !(scan_en || test_mode);
  assign sram_write = access_pending && access_write;
  assign sram_address = access_pending ? access_index[8:0] : issue_event[8:0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = sram_allowed && (access_pending ? (access_index[9] == 1'(b)) : (issue && (issue_event[9] == 1'(b))));

    sram_512x64 u_sram (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .write     (sram_write),
      .address   (sram_address),
      .write_data(access_data),
      .read_data (read_data[b])
    );

    // Capture the read data at the macro pins, with the load done by the clock gate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read[b] <= 1'b0;
      end else begin
        bank_read[b] <= bank_enable[b] && !sram_write;
      end
    end

    clock_gate u_capture_gate (
      .clk      (clk),
      .enable   (bank_read[b]),
      .scan_en  (scan_en),
      .gated_clk(capture_clk[b])
    );

    always_ff @(posedge capture_clk[b]) begin
      captured[b] <= read_data[b];
    end
  end

  // Carry the event through E1 and E2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      result_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_select <= access_pending ? access_index[9] : issue_event[9];
    stage1_parity_ok <= !(^issue_event);
    stage1_index <= issue_event[9:0];
    stage1_timestamp <= issue_event[30:16];
    stage1_map <= issue_map;
    stage2_select <= stage1_select;
    stage2_parity_ok <= stage1_parity_ok;
    stage2_index <= stage1_index;
    stage2_timestamp <= stage1_timestamp;
    stage2_map <= stage1_map;
  end

  assign in_flight = 2'(stage1_valid) + 2'(stage2_valid) + 2'(result_valid);

  // Select the bank and correct the entry
  assign selected = stage2_select ? captured[1] : captured[0];

  secded_decoder #(
    .USED_BITS(29)
  ) u_decoder (
    .codeword    (selected),
    .data        (corrected),
    .single_error(single_error),
    .double_error(double_error)
  );

  always_ff @(posedge clk) begin
    result_parity_ok <= stage2_parity_ok;
    result_single <= single_error;
    result_double <= double_error;
    result_index <= stage2_index;
    result_timestamp <= stage2_timestamp;
    result_map <= stage2_map;
    result_target <= corrected[15:0];
    result_mask <= corrected[20:16];
    result_delay <= corrected[28:21];
  end

  // Answer the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_done <= 1'b0;
      write_done <= 1'b0;
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      stage_done <= stage_request;
      write_done <= access_pending && access_write;
      read_first <= access_pending && !access_write;
      read_second <= read_first;
    end
  end

  assign table_done = stage_done || write_done || read_second;
  assign table_rdata = access_upper ? selected[63:32] : selected[31:0];

endmodule
