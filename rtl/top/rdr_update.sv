module rdr_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic         slot_ingress,
  input  logic         slot_permission,

  input  logic         command_request,
  input  logic         command_flip,
  input  logic [2:0]   target_bank,
  input  logic [1:0]   target_table,
  input  logic [1:0]   target_way,
  input  logic [7:0]   target_address,
  input  logic [127:0] target_data,
  output logic         command_ack,

  output logic         version,

  output logic         upd_valid,
  output logic [2:0]   upd_bank,
  output logic [1:0]   upd_table,
  output logic [1:0]   upd_way,
  output logic [7:0]   upd_address,
  output logic [127:0] upd_data
);

  localparam logic [1:0] INSTRUMENT_TABLE = 2'd0;

  typedef enum logic [2:0] {
    FLUSH,
    IDLE,
    WAIT_SLOT,
    LAUNCH_INSTRUMENT,
    LAUNCH_PERMISSION,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  logic   request;
  logic   capture;
  logic   capture_clk;
  logic   flip;

  // request synchronizer
  rdr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_request),
    .q     (request)
  );

  // command sequence. a request that falls before its launch was ended by an
  // apb reset, and the command is dropped without an ack, so that busy never
  // reads 0 ahead of a late write
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = WAIT_SLOT;
        end
      end
      WAIT_SLOT: begin
        if (!request) begin
          state_next = IDLE;
        end else if (slot_ingress) begin
          if (flip) begin
            state_next = RELEASE;
          end else if (upd_table == INSTRUMENT_TABLE) begin
            state_next = LAUNCH_INSTRUMENT;
          end else begin
            state_next = LAUNCH_PERMISSION;
          end
        end
      end
      LAUNCH_INSTRUMENT: begin
        state_next = request ? RELEASE : IDLE;
      end
      LAUNCH_PERMISSION: begin
        if (!request) begin
          state_next = IDLE;
        end else if (slot_permission) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
      // flush, where a command that waited through reset or clear ends
      // without effect
      default: begin
        if (core_ready) begin
          state_next = request ? RELEASE : IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ack <= 1'b0;
    end else begin
      command_ack <= (state_next == RELEASE);
    end
  end

  // capture register, also the hub update register
  assign capture = (state == IDLE) & request;

  rdr_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    flip <= command_flip;
    upd_bank <= target_bank;
    upd_table <= target_table;
    upd_way <= target_way;
    upd_address <= target_address;
    upd_data <= target_data;
  end

  // write launch, at e1 of the reserved slot on the instrument leg and at e9
  // on the permission leg
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= request & ((state == LAUNCH_INSTRUMENT) | ((state == LAUNCH_PERMISSION) & slot_permission));
    end
  end

  // version register, flipped as the reserved slot enters ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      version <= 1'b0;
    end else if ((state == WAIT_SLOT) & slot_ingress & flip & request) begin
      version <= ~version;
    end
  end

endmodule
