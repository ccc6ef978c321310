module rdr_apb (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         command_request,
  output logic         command_flip,
  output logic [2:0]   target_bank,
  output logic [1:0]   target_table,
  output logic [1:0]   target_way,
  output logic [7:0]   target_address,
  output logic [127:0] target_data,
  input  logic         command_ack,
  input  logic         core_version,
  input  logic         core_ready
);

  localparam logic [31:0] IDENTITY = 32'h5244_5201;
  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] COMMAND = 3'd2;
  localparam logic [2:0] TARGET = 3'd3;
  localparam logic [1:0] TABLE_UNUSED = 2'd3;

  logic        rst_n;
  logic        ack;
  logic        version;
  logic        ready;
  logic        busy;
  logic        command_waiting;
  logic        setup;
  logic        access;
  logic        address_valid;
  logic [2:0]  index;
  logic        write_bit;
  logic        flip_bit;
  logic        refuse;
  logic [31:0] read_data;
  logic [31:0] target_word;
  logic        accepted;
  logic        command_write;
  logic [4:0]  stage_write;
  logic [4:0]  stage_clk;

  // apb reset
  rdr_reset_sync u_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_sync_n  (rst_n)
  );

  assign apb_pready = rst_n;

  // core status synchronizers, not reset. an apb reset lasts long enough to
  // refill them, so a status read right after it is already correct
  rdr_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({command_ack, core_version, core_ready}),
    .q     ({ack, version, ready})
  );

  assign busy = command_request | command_waiting | ack;

  // transfer decode
  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign address_valid = (apb_paddr[11:5] == '0) & (apb_paddr[1:0] == 2'b00);
  assign index = apb_paddr[4:2];
  assign write_bit = apb_pwdata[0];
  assign flip_bit = apb_pwdata[1];

  always_comb begin
    refuse = 1'b0;
    if (!address_valid) begin
      refuse = 1'b1;
    end else if (apb_pwrite) begin
      if (index < COMMAND) begin
        refuse = 1'b1;
      end else if (index == COMMAND) begin
        refuse = busy | ~ready | (write_bit & flip_bit) | (write_bit & (target_table == TABLE_UNUSED));
      end else if (index >= TARGET) begin
        refuse = busy;
      end
    end
  end

  assign target_word = {8'd0, target_address, 6'd0, target_way, 2'd0, target_table, 1'b0, target_bank};

  always_comb begin
    case (index)
      ID: read_data = IDENTITY;
      STATUS: read_data = {29'd0, ready, version, busy};
      COMMAND: read_data = '0;
      TARGET: read_data = target_word;
      3'd4: read_data = target_data[31:0];
      3'd5: read_data = target_data[63:32];
      3'd6: read_data = target_data[95:64];
      default: read_data = target_data[127:96];
    endcase
  end

  // response registers, decided in the setup cycle and held through the
  // access. they have no reset, so that a transfer set up in the last cycle
  // of an apb reset still ends correctly
  always_ff @(posedge pclk) begin
    if (setup) begin
      apb_pslverr <= refuse;
      apb_prdata <= (apb_pwrite | refuse) ? '0 : read_data;
    end else if (!access) begin
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

  assign accepted = access & rst_n & apb_pwrite & ~apb_pslverr;
  assign command_write = accepted & (index == COMMAND) & (write_bit | flip_bit);

  // four-phase request. after the ack falls, busy also waits for the core
  // to be ready, because a core reset drops the ack before the clear ends
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      command_request <= 1'b0;
      command_waiting <= 1'b0;
    end else begin
      if (command_write) begin
        command_request <= 1'b1;
      end else if (ack) begin
        command_request <= 1'b0;
      end
      if (command_request & ack) begin
        command_waiting <= 1'b1;
      end else if (!ack & ready) begin
        command_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (command_write) begin
      command_flip <= flip_bit;
    end
  end

  // staging registers, each behind its own clock gate
  always_comb begin
    for (int stage = 0; stage < 5; stage++) begin
      stage_write[stage] = accepted & (index == TARGET + 3'(stage));
    end
  end

  for (genvar stage = 0; stage < 5; stage++) begin : gen_stage_gate
    rdr_clock_gate u_stage_gate (
      .clk       (pclk),
      .enable    (stage_write[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    target_bank <= apb_pwdata[2:0];
    target_table <= apb_pwdata[5:4];
    target_way <= apb_pwdata[9:8];
    target_address <= apb_pwdata[23:16];
  end

  for (genvar word = 0; word < 4; word++) begin : gen_data
    logic [31:0] value;

    always_ff @(posedge stage_clk[word+1]) begin
      value <= apb_pwdata;
    end

    assign target_data[32*word +: 32] = value;
  end

endmodule
