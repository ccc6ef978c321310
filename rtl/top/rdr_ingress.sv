module rdr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [159:0] hdr_data,
  output logic         ingress_valid,
  output logic [159:0] ingress_data,
  output logic         core_ready,
  output logic         slot_ingress,
  output logic         slot_permission
);

  // ready waits 273 edges after release. the banks clear for 256 cycles
  // after their own release, which may come an edge after this one, and a
  // header takes three more edges to reach them
  localparam logic [8:0] WAIT_LAST = 9'd272;
  localparam logic [4:0] SLOT_RESERVED = 5'd31;
  localparam logic [4:0] SLOT_PERMISSION = 5'd8;

  logic [8:0] wait_count;
  logic [4:0] slot_count;
  logic       ready_register;
  logic       core_ready_next;
  logic [4:0] slot_next;

  // clear wait and slot counter
  always_comb begin
    core_ready_next = core_ready | (wait_count == WAIT_LAST);
    slot_next = core_ready ? slot_count + 5'd1 : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      core_ready <= 1'b0;
      slot_count <= '0;
      ready_register <= 1'b0;
    end else begin
      if (!core_ready) begin
        wait_count <= wait_count + 9'd1;
      end
      core_ready <= core_ready_next;
      slot_count <= slot_next;
      ready_register <= core_ready_next & (slot_next != SLOT_RESERVED);
    end
  end

  // the reset synchronizer output drops ready as soon as rst_n falls
  assign hdr_ready = ready_register & rst_n;

  // reserved slot reaches e0 or e9 at the coming edge
  assign slot_ingress = (slot_count == SLOT_RESERVED);
  assign slot_permission = (slot_count == SLOT_PERMISSION);

  // ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= hdr_valid & ready_register;
    end
  end

  always_ff @(posedge clk) begin
    ingress_data <= hdr_data;
  end

endmodule
