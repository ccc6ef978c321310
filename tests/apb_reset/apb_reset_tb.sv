module apb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_HALF = 5.0;
  localparam longint PCLK_PS = 10000;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 3;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] TARGET = 12'h00c;
  localparam logic [11:0] DATA0 = 12'h010;
  localparam logic [31:0] WRITE = 32'd1;
  localparam logic [31:0] FLIP = 32'd2;
  localparam int BUSY = 0;
  localparam int VERSION = 1;
  localparam int CORE_READY = 2;

  // flip and table writes, edges after the slot edge
  localparam int FLIP_KIND = 0;
  localparam int KINDS = 4;
  localparam int DECIDING_EDGE [KINDS] = '{0, 1, 9, 9};
  localparam int TABLE_EDGE [KINDS] = '{0, 4, 12, 12};

  // The sweep step fits neither period, so the resets fall in every
  // cycle of the command crossing and at many phases of clk. A shorter
  // sweep can be given as +points=N +step_ps=N.
  int sweep_points = 40;
  int sweep_step_ps = 1700;
  real sweep_step;
  int period_ps = 941;
  real period_ns;
  string skew_name = "";

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    void'($value$plusargs("points=%d", sweep_points));
    void'($value$plusargs("step_ps=%d", sweep_step_ps));
    void'($value$plusargs("skew=%s", skew_name));
    sweep_step = sweep_step_ps / 1000.0;
  end

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hdr_ready;
  logic         verdict_valid;
  logic [95:0]  verdict_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [32:0]  scan_out;

  rdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (1'b0),
    .hdr_ready     (hdr_ready),
    .hdr_data      ('0),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // clocks
  longint clk_resume_ps = 0;
  longint pclk_first_ps;

  initial begin
    #0.01;
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      if (clk_resume_ps > now_ps()) #((clk_resume_ps - now_ps()) * 1ps);
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_HALF / 3);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    @(posedge pclk);
    pclk_first_ps = now_ps();
  end

  // nth pclk edge after a time
  function automatic longint pclk_after(input longint time_ps, input int n);
    return pclk_first_ps + ((time_ps - pclk_first_ps) / PCLK_PS + n) * PCLK_PS;
  endfunction

  int failures = 0;
  string case_name = "power_up";

  function automatic void fail(input string text);
    failures++;
    $display("FAIL %0s at %0t: %0s", case_name, $realtime, text);
  endfunction

  // port monitors
  always @(negedge presetn) begin
    #0.01;
    if (apb_pready !== 1'b0) fail("apb_pready not low at the fall of presetn");
  end

  always @(negedge rst_n) begin
    #0.01;
    if (hdr_ready !== 1'b0) fail("hdr_ready not low at the fall of rst_n");
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && (verdict_valid !== 1'b0 || verdict_data !== '0)) fail("verdict without a header");
  end

  always @(posedge pclk) begin
    if (presetn === 1'b1 && apb_pready === 1'b1 && $isunknown({apb_prdata, apb_pslverr}))
      fail("unknown APB response");
  end

  // clk edges and the reserved slots, from hdr_ready
  longint clk_edges = 0;
  longint clk_edge_ps [64];
  logic   ready_before = 1'b0;
  logic   slot_known = 1'b0;
  longint slot_begin = 0;
  event   slot_began;

  always @(posedge clk) begin
    clk_edges++;
    clk_edge_ps[clk_edges % 64] = now_ps();
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      slot_known = 1'b0;
    end else if (hdr_ready === 1'b0 && ready_before === 1'b1) begin
      if (slot_known && clk_edges - slot_begin != 32)
        fail($sformatf("reserved slots begin %0d cycles apart", clk_edges - slot_begin));
      slot_begin = clk_edges;
      slot_known = 1'b1;
      ->slot_began;
    end else if (slot_known && hdr_ready === 1'b0 && clk_edges == slot_begin + 1) begin
      fail("hdr_ready low for more than one cycle in a reserved slot");
    end
    ready_before = hdr_ready;
  end

  // clk edge times, past or coming
  function automatic longint edge_time(input longint count);
    if (count <= clk_edges) return clk_edge_ps[count % 64];
    return clk_edge_ps[clk_edges % 64] + (count - clk_edges) * period_ps;
  endfunction

  // A slot that begins at the third clk edge after the accept may be passed
  // over. The plan keeps that earlier slot, so that the strict window never
  // reaches past the crossing.
  typedef struct {
    longint accept_ps;
    longint slot_edge;
    logic   either_slot;
    longint deciding_ps;
    longint table_ps;
    longint strict_end_ps;
  } plan_t;

  function automatic plan_t plan_command(input int kind, input longint accept_ps);
    plan_t  plan;
    longint first;
    longint slot_start;
    longint second_pclk;

    if (!slot_known) fail("no reserved slot seen ahead of the command");
    first = clk_edges;
    while (first > clk_edges - 60 && clk_edge_ps[first % 64] > accept_ps) first--;
    first++;
    slot_start = slot_begin;
    while (slot_start < first + 2) slot_start += 32;
    plan.accept_ps = accept_ps;
    plan.either_slot = slot_start == first + 2;
    plan.slot_edge = slot_start + 1;
    plan.deciding_ps = edge_time(plan.slot_edge + DECIDING_EDGE[kind]);
    plan.table_ps = edge_time(plan.slot_edge + TABLE_EDGE[kind]);
    second_pclk = pclk_after(plan.deciding_ps, 2);
    plan.strict_end_ps = plan.table_ps > second_pclk ? plan.table_ps : second_pclk;
    return plan;
  endfunction

  // apb transfers, each started one ns after a rising edge of pclk
  longint edge_ps;
  longint decided_ps;
  longint ended_ps;

  task automatic align();
    @(posedge pclk);
    edge_ps = now_ps();
    #1;
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    align();
    decided_ps = edge_ps;
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    align();
    ended_ps = edge_ps;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic refused,
                                input string what);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, address, data, unused, error);
    if (error !== refused)
      fail($sformatf("%s: write of %h with %h gives pslverr %b, expected %b", what, address, data, error, refused));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h refused", address));
  endtask

  task automatic wait_not_busy(input string what, output logic [31:0] status);
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[BUSY] !== 1'b0 && polls < 40);
    if (status[BUSY] !== 1'b0) fail($sformatf("%s: BUSY still reads 1 after %0d reads", what, polls));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[CORE_READY] !== 1'b1 && polls < 60);
    if (status[CORE_READY] !== 1'b1) fail("CORE_READY never reads 1");
  endtask

  // a flip that must take effect
  task automatic flip_takes_effect(input logic old_version, input string what);
    logic [31:0] status;
    write_register(COMMAND, FLIP, 1'b0, what);
    read_register(STATUS, status);
    if (status[BUSY] !== 1'b1) fail($sformatf("%s: BUSY reads 0 right after an accepted flip", what));
    wait_not_busy(what, status);
    if (status[VERSION] !== ~old_version)
      fail($sformatf("%s: VERSION reads %b after a flip from %b", what, status[VERSION], old_version));
  endtask

  // both resets at their minimum length
  task automatic core_reset();
    rst_n = 1'b0;
    #((CORE_RESET_CYCLES * period_ps) * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    presetn = 1'b0;
    #(APB_RESET_CYCLES * 2 * PCLK_HALF);
    presetn = 1'b1;
    @(posedge apb_pready);
    #1;
  endtask

  // staged record and commands
  function automatic string kind_name(input int kind);
    case (kind)
      FLIP_KIND: return "flip";
      1: return "instrument write";
      2: return "permission write";
      default: return "phase write";
    endcase
  endfunction

  task automatic stage_record();
    for (int word = 0; word < 4; word++)
      write_register(DATA0 + 12'(4 * word), 32'h5244_5230 + word, 1'b0, "DATA write");
  endtask

  task automatic stage_target(input int kind, input int number);
    logic [31:0] target_value;
    if (kind != FLIP_KIND) begin
      target_value = {8'd0, 8'(number * 37), 6'd0, 2'(number), 2'd0, 2'(kind - 1), 1'b0, 3'(number)};
      write_register(TARGET, target_value, 1'b0, "TARGET write");
    end
  endtask

  task automatic commit(input int kind, output longint accept_ps);
    write_register(COMMAND, kind == FLIP_KIND ? FLIP : WRITE, 1'b0, kind_name(kind));
    accept_ps = ended_ps;
  endtask

  // clk is held low through the reserved slot ahead of the command, so that
  // the accept falls slot_lead_ps ahead of the next slot edge at the wanted
  // clk phase. The design sets no lower limit on the clk period, and nothing
  // is in flight while clk is held.
  task automatic place_command(input int kind, input int number, input longint slot_lead_ps,
                               output longint accept_ps);
    longint start_ps;
    longint wait_ps;
    longint accept_at;

    stage_target(kind, number);
    @(slot_began);
    start_ps = now_ps();
    wait_ps = 32 * period_ps - slot_lead_ps + 1000;
    if (wait_ps < 20000) wait_ps = 20000;
    accept_at = pclk_after(start_ps + wait_ps - 1, 1);
    clk_resume_ps = accept_at + slot_lead_ps - 32 * period_ps;
    #((accept_at - 19000 - now_ps()) * 1ps);
    commit(kind, accept_ps);
    if (accept_ps != accept_at) fail("command not accepted at the planned pclk edge");
  endtask

  // A core reset before the plan's strict end is inside the crossing, and
  // BUSY must read 1 in every read until CORE_READY reads 1 again. After it
  // STATUS can still show a crossing that the core has finished, so there a
  // command counts as cut short only when BUSY reads 1 in a read that ends
  // more than grace_ps after the reset.
  int  crossing_resets;
  int  strict_resets;
  int  ready_to_idle_max;

  task automatic follow_core_reset(input plan_t plan, input longint reset_ps, input longint grace_ps,
                                   output logic strict, output logic cut_short);
    logic [31:0] status;
    logic        ready_low = 1'b0;
    logic        ready_again = 1'b0;
    logic        reported = 1'b0;
    longint      ready_ps;
    int          polls = 0;

    strict = reset_ps < plan.strict_end_ps;
    cut_short = strict;
    fork
      begin
        #((reset_ps - now_ps()) * 1ps);
        core_reset();
      end
    join_none

    do begin
      read_register(STATUS, status);
      polls++;
      if (decided_ps > reset_ps && status[CORE_READY] === 1'b0) ready_low = 1'b1;
      if (ready_low && status[CORE_READY] === 1'b1) ready_again = 1'b1;
      if (!cut_short && status[BUSY] === 1'b1 && now_ps() - reset_ps > grace_ps) cut_short = 1'b1;
      if (cut_short && !ready_again && status[BUSY] !== 1'b1 && !reported) begin
        reported = strict || status[CORE_READY] === 1'b0;
        if (strict && status[CORE_READY] === 1'b0)
          fail("BUSY reads 0 with CORE_READY 0 after a core reset inside the crossing");
        else if (strict)
          fail("BUSY reads 0 before CORE_READY reads 1 after a core reset inside the crossing");
        else if (status[CORE_READY] === 1'b0)
          fail("BUSY reads 0 with CORE_READY 0 after a core reset that cut a command short");
      end
    end while (!ready_again && polls < 80);
    if (!ready_low) fail("CORE_READY never reads 0 after a core reset");
    if (!ready_again) fail("CORE_READY never reads 1 after the clear");

    ready_ps = decided_ps;
    polls = 0;
    while (status[BUSY] !== 1'b0 && polls < 40) begin
      read_register(STATUS, status);
      polls++;
    end
    if (status[BUSY] !== 1'b0) fail("BUSY still reads 1 after 40 reads once CORE_READY reads 1");
    if (status !== 32'd4) fail($sformatf("STATUS %h once the core is ready, expected 00000004", status));
    if (cut_short && (decided_ps - ready_ps) / PCLK_PS > ready_to_idle_max)
      ready_to_idle_max = (decided_ps - ready_ps) / PCLK_PS;
    crossing_resets += cut_short;
    strict_resets += strict;
  endtask

  // command without a reset
  logic version;

  task automatic command_bound(input int kind, input int number, input longint slot_lead_ps, output int cycles);
    logic [31:0] status;
    longint      accept_ps;
    plan_t       plan;
    int          polls = 0;

    place_command(kind, number, slot_lead_ps, accept_ps);
    plan = plan_command(kind, accept_ps);
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[BUSY] !== 1'b0 && polls < 40);
    cycles = (decided_ps - accept_ps) / PCLK_PS;
    if (status[BUSY] !== 1'b0) fail($sformatf("%s: BUSY still reads 1 after %0d reads", kind_name(kind), polls));
    else if (decided_ps <= plan.table_ps) fail($sformatf("%s: BUSY reads 0 before the command reached its table", kind_name(kind)));
    if (status[CORE_READY] !== 1'b1) fail($sformatf("%s: CORE_READY reads 0 without a core reset", kind_name(kind)));
    if (kind == FLIP_KIND) begin
      if (status[VERSION] !== ~version) fail($sformatf("VERSION reads %b after a flip from %b", status[VERSION], version));
      version = ~version;
    end
  endtask

  // skew mode, one bit late through a transport delay
  longint skew_ps = 0;
  logic   skew_on = 1'b0;
  int     skewed_captures = 0;
  logic   ack_late;
  logic   version_late;
  logic   ready_late;
  logic   request_late;
  logic   skew_source;
  logic   skew_copy;

  always @(dut.u_update.command_ack) ack_late <= #(skew_ps * 1ps) dut.u_update.command_ack;
  always @(dut.u_update.version) version_late <= #(skew_ps * 1ps) dut.u_update.version;
  always @(dut.u_ingress.core_ready) ready_late <= #(skew_ps * 1ps) dut.u_ingress.core_ready;
  always @(dut.u_apb.command_request) request_late <= #(skew_ps * 1ps) dut.u_apb.command_request;

`ifdef APB_COMMAND_HOLD
  logic hold_late;

  always @(dut.u_update.command_hold) hold_late <= #(skew_ps * 1ps) dut.u_update.command_hold;
`endif

  always_comb begin
    case (skew_name)
      "command_ack": {skew_source, skew_copy} = {dut.u_update.command_ack, ack_late};
      "core_version": {skew_source, skew_copy} = {dut.u_update.version, version_late};
      "core_ready": {skew_source, skew_copy} = {dut.u_ingress.core_ready, ready_late};
      "command_request": {skew_source, skew_copy} = {dut.u_apb.command_request, request_late};
`ifdef APB_COMMAND_HOLD
      "command_hold": {skew_source, skew_copy} = {dut.u_update.command_hold, hold_late};
`endif
      default: {skew_source, skew_copy} = 2'b00;
    endcase
  end

  // a capture that sees the late copy differ from the core's own bit
  always @(posedge pclk) begin
    if (skew_on && skew_name != "command_request" && skew_copy !== skew_source) skewed_captures++;
  end

  always @(posedge clk) begin
    if (skew_on && skew_name == "command_request" && skew_copy !== skew_source) skewed_captures++;
  end

  task automatic apply_skew();
    case (skew_name)
      "none": ;
      "command_ack": force dut.u_apb.command_ack = ack_late;
      "core_version": force dut.u_apb.core_version = version_late;
      "core_ready": force dut.u_apb.core_ready = ready_late;
      "command_request": force dut.u_update.command_request = request_late;
`ifdef APB_COMMAND_HOLD
      "command_hold": force dut.u_apb.command_hold = hold_late;
`endif
      default: begin
        fail($sformatf("+skew=%0s names no bit of this copy", skew_name));
        $display("BENCH FAIL (%0d)", failures);
        $error("no bit to delay");
        $finish;
      end
    endcase
    skew_on = skew_name != "none";
  endtask

  // The slot lead that puts a clk edge lag_ps ahead of the nth pclk edge
  // after the deciding edge, for a reset that acts at that clk edge. The
  // deciding edge stays 0.2 ns clear of pclk edges, and the slot begins at
  // least four clk edges after the accept, so that it is certain.
  function automatic longint reset_slot_lead(input int kind, input int nth, input longint lag_ps, input int choice);
    longint first_cycles;
    longint last_cycles;
    longint clk_cycles;
    longint phase_ps;
    longint slot_lead_ps;
    longint fraction;

    last_cycles = (nth * PCLK_PS - lag_ps - 200) / period_ps;
    first_cycles = nth * PCLK_PS - lag_ps - 9800 <= 0 ? 0 : (nth * PCLK_PS - lag_ps - 9800 + period_ps - 1) / period_ps;
    clk_cycles = first_cycles + choice % (last_cycles - first_cycles + 1);
    phase_ps = nth * PCLK_PS - lag_ps - clk_cycles * period_ps;
    for (int whole = 0; whole < 12; whole++) begin
      slot_lead_ps = phase_ps + whole * PCLK_PS - DECIDING_EDGE[kind] * period_ps;
      fraction = slot_lead_ps % period_ps;
      if (slot_lead_ps > 5 * period_ps + period_ps / 4 && slot_lead_ps < 32 * period_ps - period_ps / 4 &&
          fraction > period_ps / 20 && fraction < period_ps - period_ps / 20)
        return slot_lead_ps;
    end
    fail($sformatf("no slot puts the reset %0d ps ahead of pclk edge %0d", lag_ps, nth));
    return 6 * period_ps + period_ps / 2;
  endfunction

  localparam int LAGS = 8;
  localparam longint LAG_PS [LAGS] = '{100, 250, 500, 1500, 3500, 5500, 7500, 9600};

  function automatic string setting_name();
    return skew_on ? $sformatf("%0s +%0.1f ns", skew_name, skew_ps / 1000.0) : "none";
  endfunction

  task automatic skew_resets(input longint delay_ps);
    longint accept_ps;
    plan_t  plan;
    longint reset_edge_ps;
    logic   strict;
    logic   cut_short;
    int     kind;
    int     failed_before;
    int     failing = 0;
    int     skewed_cases = 0;
    int     cases = 0;

    skew_ps = delay_ps;
    crossing_resets = 0;
    strict_resets = 0;
    ready_to_idle_max = 0;
    for (int nth = 1; nth <= 4; nth++) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        kind = cases % KINDS;
        case_name = $sformatf("skew[%0s, pclk edge %0d, %0d ps]", setting_name(), nth, LAG_PS[lag]);
        failed_before = failures;
        skewed_captures = 0;
        place_command(kind, cases, reset_slot_lead(kind, nth, LAG_PS[lag], cases), accept_ps);
        plan = plan_command(kind, accept_ps);
        reset_edge_ps = pclk_after(plan.deciding_ps, nth) - LAG_PS[lag];
        if ((reset_edge_ps - plan.deciding_ps) % period_ps != 0 || plan.either_slot)
          fail("the command's slot is not where it was placed");
        // a late bit shows the core that much later, so the grace grows by it
        follow_core_reset(plan, reset_edge_ps - period_ps / 2, 40000 + delay_ps, strict, cut_short);
        version = 1'b0;
        cases++;
        skewed_cases += skewed_captures > 0;
        failing += failures > failed_before;
      end
    end
    $display("check skew %0s: %0d resets, %0d inside the crossing, %0d cut short after it, %0d with a skewed capture, %0d failing",
             setting_name(), cases, strict_resets, crossing_resets - strict_resets, skewed_cases, failing);
    $display("check skew %0s reset bound: %0d pclk cycles from the first read of CORE_READY 1 to the first read of BUSY 0, %0d resets in the crossing",
             setting_name(), ready_to_idle_max, crossing_resets);
    if (skew_on && skewed_cases == 0) begin
      case_name = $sformatf("skew[%0s]", setting_name());
      fail("no reset put the late bit across a capture edge");
    end
  endtask

  // Commands without a reset, accepted at every half clk cycle of the slot
  // pattern. The longest figures show up over about one clk cycle of accept
  // positions, so a coarser sweep can miss them.
  localparam int BOUND_POINTS = 64;

  task automatic busy_bound(input longint delay_ps);
    int cycles;
    int longest [KINDS];

    skew_ps = delay_ps;
    for (int kind = 0; kind < KINDS; kind++) begin
      longest[kind] = 0;
      for (int point = 0; point < BOUND_POINTS; point++) begin
        case_name = $sformatf("bound[%0s, %0s, %0.2f cycles]", setting_name(), kind_name(kind), 0.25 + point / 2.0);
        command_bound(kind, point, longint'((0.25 + point / 2.0) * period_ps), cycles);
        if (cycles > longest[kind]) longest[kind] = cycles;
      end
    end
    $display("check skew %0s bound: flip %0d, instrument write %0d, permission write %0d, phase write %0d pclk cycles from the accept to the first read of BUSY 0, %0d commands",
             setting_name(), longest[0], longest[1], longest[2], longest[3], KINDS * BOUND_POINTS);
  endtask

  logic [31:0] status;
  logic [31:0] target_value;
  logic        carried_out;
  int          carried_count;
  logic        strict;
  logic        cut_short;
  longint      accept_ps;
  longint      reset_ps;
  plan_t       plan;

  initial begin
    // both resets from the start
    repeat (APB_RESET_CYCLES + 1) @(posedge pclk);
    #2;
    presetn = 1'b1;
    rst_n = 1'b1;
    @(posedge apb_pready);
    #1;
    wait_core_ready();
    read_register(STATUS, status);
    if (status !== 32'd4) fail($sformatf("STATUS %h after both resets, expected 00000004", status));
    version = 1'b0;
    stage_record();

    if (skew_name != "") begin
      apply_skew();
      if (skew_on) begin
        skew_resets(300);
        skew_resets(5000);
        skew_resets(9700);
        skew_resets(10000);
        busy_bound(10000);
      end else begin
        skew_resets(0);
        busy_bound(0);
      end
    end else begin

      // apb reset alone in each cycle of a flip's crossing
      carried_count = 0;
      for (int point = 0; point < sweep_points; point++) begin
        case_name = $sformatf("apb_alone[%0d]", point);
        align();
        write_register(COMMAND, FLIP, 1'b0, "flip before the APB reset");
        #(sweep_step * point);
        apb_reset();

        read_register(STATUS, status);
        if (status[BUSY] !== 1'b0) fail("BUSY reads 1 in the first transfer after the APB reset");
        if (status[CORE_READY] !== 1'b1) fail("CORE_READY reads 0 after an APB reset alone");
        carried_out = status[VERSION] !== version;
        carried_count += carried_out;
        version = status[VERSION];

        // a dropped flip must not come back in a later slot
        #(300);
        align();
        read_register(STATUS, status);
        if (status[VERSION] !== version) fail("the flip dropped by the APB reset was carried out later");

        flip_takes_effect(version, "flip after the APB reset");
        version = ~version;
      end
      $display("check apb_alone: %0d points, flip carried out at %0d, dropped at %0d",
               sweep_points, carried_count, sweep_points - carried_count);

      // Core reset alone, first in steps from the accept, then from just
      // ahead of the first pclk edge after the deciding edge to past the
      // strict window, with the commands placed along the slot pattern.
      crossing_resets = 0;
      strict_resets = 0;
      ready_to_idle_max = 0;
      for (int point = 0; point < 2 * sweep_points; point++) begin
        int kind;
        kind = point % KINDS;
        case_name = $sformatf("core_alone[%0d]", point);
        if (point < sweep_points) begin
          stage_target(kind, point);
          align();
          commit(kind, accept_ps);
          plan = plan_command(kind, accept_ps);
          reset_ps = accept_ps + 1000 + point * sweep_step_ps;
        end else begin
          place_command(kind, point,
                        longint'((5.3 + 26.4 * (point - sweep_points) / sweep_points) * period_ps), accept_ps);
          plan = plan_command(kind, accept_ps);
          reset_ps = pclk_after(plan.deciding_ps, 1) - 4000 + (point - sweep_points) * 24000 / sweep_points;
        end
        follow_core_reset(plan, reset_ps, 40000, strict, cut_short);
        flip_takes_effect(1'b0, "flip after the core reset");
      end
      version = 1'b1;
      $display("check core_alone: %0d points, inside the crossing at %0d, cut short after it at %0d",
               2 * sweep_points, strict_resets, crossing_resets - strict_resets);

      // Core reset in each cycle of a flip's crossing, then an APB reset while
      // the banks clear. Once the APB reset ends, BUSY must read 0 at once even
      // though CORE_READY still reads 0.
      for (int together = 0; together < 2; together++) begin
        for (int point = 0; point < sweep_points; point++) begin
          case_name = $sformatf("%s[%0d]", together ? "both_together" : "apb_in_clear", point);
          align();
          write_register(COMMAND, FLIP, 1'b0, "flip before the core reset");
          #(sweep_step * point);
          if (together) begin
            fork
              core_reset();
              apb_reset();
            join
          end else begin
            core_reset();
            #(4 * PCLK_HALF + sweep_step);
            apb_reset();
          end

          read_register(STATUS, status);
          if (status[CORE_READY] !== 1'b0) fail("CORE_READY reads 1 right after the resets, so the case checks nothing");
          if (status[BUSY] !== 1'b0) fail("BUSY reads 1 in the first transfer after the APB reset, during the clear");
          if (status[VERSION] !== 1'b0) fail("VERSION reads 1 after a core reset");

          // staging writes are accepted during the clear, commands are not
          target_value = {8'd0, 8'(point * 7 + 3), 6'd0, 2'(point), 2'd0, 2'(point % 3), 1'b0, 3'(point)};
          write_register(TARGET, target_value, 1'b0, "TARGET write during the clear");
          read_register(TARGET, status);
          if (status !== target_value) fail($sformatf("TARGET reads %h, written %h", status, target_value));
          write_register(COMMAND, FLIP, 1'b1, "flip during the clear");

          do begin
            read_register(STATUS, status);
            if (status[BUSY] !== 1'b0) fail("BUSY reads 1 during the clear after the APB reset");
          end while (status[CORE_READY] !== 1'b1 && status[BUSY] === 1'b0);
          wait_core_ready();
          read_register(STATUS, status);
          if (status !== 32'd4) fail($sformatf("STATUS %h once the core is ready, expected 00000004", status));

          flip_takes_effect(1'b0, "flip after both resets");
        end
        $display("check %0s: %0d points", together ? "both_together" : "apb_in_clear", sweep_points);
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d)", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
