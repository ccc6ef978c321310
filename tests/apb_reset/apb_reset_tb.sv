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
  string bound_sweep = "window";
  int ready_points = 80;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    void'($value$plusargs("points=%d", sweep_points));
    void'($value$plusargs("step_ps=%d", sweep_step_ps));
    void'($value$plusargs("skew=%s", skew_name));
    void'($value$plusargs("bound_sweep=%s", bound_sweep));
    void'($value$plusargs("ready_points=%d", ready_points));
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
  longint case_start_ps = 0;

  always @(case_name) case_start_ps = now_ps();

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

  // busy at every pclk edge, as a read set up in the cycle before sees it
  localparam int PCLK_RING = 64;
  longint pclk_edges = 0;
  logic   busy_at [PCLK_RING];

  always @(posedge pclk) begin
    pclk_edges++;
    busy_at[pclk_edges % PCLK_RING] = dut.u_apb.busy;
  end

  // first pclk edge after after_ps, up to until_ps, with busy low
  function automatic longint first_idle_edge(input longint after_ps, input longint until_ps);
    longint first;
    longint last;
    first = (after_ps - pclk_first_ps) / PCLK_PS + 2;
    last = (until_ps - pclk_first_ps) / PCLK_PS + 1;
    if (last > pclk_edges || pclk_edges - first >= PCLK_RING) begin
      fail("busy is not on record for the pclk edges asked for");
      return -1;
    end
    for (longint count = first; count <= last; count++)
      if (busy_at[count % PCLK_RING] === 1'b0) return pclk_first_ps + (count - 1) * PCLK_PS;
    return -1;
  endfunction

  // the core's acknowledge and core ready, as they rise
  longint release_ps = -1;
  longint ready_rise_ps = -1;

  always @(posedge dut.u_update.command_ack) release_ps = now_ps();
  always @(posedge dut.u_ingress.core_ready) ready_rise_ps = now_ps();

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
  int  ready_to_edge_max;

  task automatic follow_core_reset(input plan_t plan, input longint reset_ps, input longint grace_ps,
                                   output logic strict, output logic cut_short);
    logic [31:0] status;
    logic        ready_low = 1'b0;
    logic        ready_again = 1'b0;
    logic        reported = 1'b0;
    longint      ready_ps;
    longint      idle_ps;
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
    idle_ps = first_idle_edge(ready_ps - 1, decided_ps);
    if (idle_ps < 0 || (decided_ps > ready_ps && idle_ps <= decided_ps - 2 * PCLK_PS))
      fail("the first read of BUSY 0 disagrees with busy at the pclk edges");
    if (cut_short && (decided_ps - ready_ps) / PCLK_PS > ready_to_idle_max)
      ready_to_idle_max = (decided_ps - ready_ps) / PCLK_PS;
    if (cut_short && (idle_ps - ready_ps) / PCLK_PS > ready_to_edge_max)
      ready_to_edge_max = (idle_ps - ready_ps) / PCLK_PS;
    crossing_resets += cut_short;
    strict_resets += strict;
  endtask

  // command without a reset
  logic version;

  task automatic command_bound(input int kind, input int number, input longint slot_lead_ps,
                               output int cycles, output int edge_cycles, output longint release_lead_ps);
    logic [31:0] status;
    longint      accept_ps;
    longint      idle_ps;
    plan_t       plan;
    int          polls = 0;

    place_command(kind, number, slot_lead_ps, accept_ps);
    plan = plan_command(kind, accept_ps);
    release_ps = -1;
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

    // the read before saw busy high, two pclk cycles earlier
    idle_ps = first_idle_edge(accept_ps, decided_ps);
    if (idle_ps < 0 || idle_ps <= decided_ps - 2 * PCLK_PS)
      fail($sformatf("%s: the first read of BUSY 0 disagrees with busy at the pclk edges", kind_name(kind)));
    edge_cycles = (idle_ps - accept_ps) / PCLK_PS;
    if (release_ps < accept_ps) fail($sformatf("%s: no acknowledge after the accept", kind_name(kind)));
    release_lead_ps = release_ps - accept_ps;
  endtask

  // skew mode, synchronized bits late through transport delays
  localparam int SINGLE_DELAYS = 4;
  localparam longint SINGLE_DELAY_PS [SINGLE_DELAYS] = '{300, 5000, 9700, 10000};

  string  late_bits [$];
  longint late_ps [string];
  logic   several_late = 1'b0;
  logic   skew_on = 1'b0;
  int     skewed_captures [string];
  longint ack_delay_ps = 0;
  longint version_delay_ps = 0;
  longint ready_delay_ps = 0;
  longint request_delay_ps = 0;
  longint hold_delay_ps = 0;
  logic   ack_late;
  logic   version_late;
  logic   ready_late;
  logic   request_late;

  always @(dut.u_update.command_ack) ack_late <= #(ack_delay_ps * 1ps) dut.u_update.command_ack;
  always @(dut.u_update.version) version_late <= #(version_delay_ps * 1ps) dut.u_update.version;
  always @(dut.u_ingress.core_ready) ready_late <= #(ready_delay_ps * 1ps) dut.u_ingress.core_ready;
  always @(dut.u_apb.command_request) request_late <= #(request_delay_ps * 1ps) dut.u_apb.command_request;

`ifdef APB_COMMAND_HOLD
  logic hold_late;

  always @(dut.u_update.command_hold) hold_late <= #(hold_delay_ps * 1ps) dut.u_update.command_hold;
`endif

  // a capture that sees a late copy differ from the core's own bit
  always @(posedge pclk) begin
    if (ack_delay_ps > 0 && ack_late !== dut.u_update.command_ack) skewed_captures["command_ack"]++;
    if (version_delay_ps > 0 && version_late !== dut.u_update.version) skewed_captures["core_version"]++;
    if (ready_delay_ps > 0 && ready_late !== dut.u_ingress.core_ready) skewed_captures["core_ready"]++;
`ifdef APB_COMMAND_HOLD
    if (hold_delay_ps > 0 && hold_late !== dut.u_update.command_hold) skewed_captures["command_hold"]++;
`endif
  end

  always @(posedge clk) begin
    if (request_delay_ps > 0 && request_late !== dut.u_apb.command_request) skewed_captures["command_request"]++;
  end

  function automatic logic known_bit(input string name);
`ifdef APB_COMMAND_HOLD
    if (name == "command_hold") return 1'b1;
`endif
    return name == "command_ack" || name == "core_version" || name == "core_ready" || name == "command_request";
  endfunction

  function automatic logic all_digits(input string text);
    if (text.len() == 0) return 1'b0;
    for (int place = 0; place < text.len(); place++)
      if (text.getc(place) < "0" || text.getc(place) > "9") return 1'b0;
    return 1'b1;
  endfunction

  task automatic stop_bench(input string text);
    fail(text);
    $display("BENCH FAIL (%0d)", failures);
    $error("%0s", text);
    $finish;
  endtask

  // +skew=none, +skew=BIT, or +skew=BIT:PS,BIT:PS,... with a delay for each bit
  task automatic read_skew();
    string item;
    string name;
    string delay;
    int    from = 0;
    int    colon;
    int    delays = 0;

    if (skew_name == "none") return;
    for (int place = 0; place <= skew_name.len(); place++) begin
      if (place < skew_name.len() && skew_name.getc(place) != ",") continue;
      item = skew_name.substr(from, place - 1);
      from = place + 1;
      colon = -1;
      for (int index = 0; index < item.len(); index++)
        if (item.getc(index) == ":") colon = index;
      name = colon < 0 ? item : item.substr(0, colon - 1);
      delay = colon < 0 ? "" : item.substr(colon + 1, item.len() - 1);
      if (!known_bit(name)) stop_bench($sformatf("+skew=%0s names no bit '%0s' of this copy", skew_name, name));
      if (late_ps.exists(name)) stop_bench($sformatf("+skew=%0s names %0s twice", skew_name, name));
      if (colon >= 0 && !all_digits(delay)) stop_bench($sformatf("+skew=%0s gives %0s no delay in ps", skew_name, name));
      late_bits.push_back(name);
      late_ps[name] = delay.atoi();
      delays += colon >= 0;
    end
    several_late = delays > 0;
    if (delays != 0 && delays != late_bits.size() || delays == 0 && late_bits.size() != 1)
      stop_bench($sformatf("+skew=%0s is neither one bit nor bits with their delays", skew_name));
  endtask

  task automatic apply_skew();
    foreach (late_bits[index]) begin
      case (late_bits[index])
        "command_ack": force dut.u_apb.command_ack = ack_late;
        "core_version": force dut.u_apb.core_version = version_late;
        "core_ready": force dut.u_apb.core_ready = ready_late;
        "command_request": force dut.u_update.command_request = request_late;
`ifdef APB_COMMAND_HOLD
        "command_hold": force dut.u_apb.command_hold = hold_late;
`endif
        default: stop_bench($sformatf("no bit %0s to delay", late_bits[index]));
      endcase
    end
  endtask

  function automatic longint delay_of(input string name);
    return late_ps.exists(name) ? late_ps[name] : 0;
  endfunction

  task automatic set_delays();
    ack_delay_ps = delay_of("command_ack");
    version_delay_ps = delay_of("core_version");
    ready_delay_ps = delay_of("core_ready");
    request_delay_ps = delay_of("command_request");
    hold_delay_ps = delay_of("command_hold");
    skew_on = 1'b0;
    foreach (late_bits[index]) skew_on |= late_ps[late_bits[index]] > 0;
  endtask

  function automatic longint largest_delay();
    longint largest = 0;
    foreach (late_bits[index])
      if (late_ps[late_bits[index]] > largest) largest = late_ps[late_bits[index]];
    return largest;
  endfunction

  function automatic string delay_text(input longint delay);
    return delay % 100 == 0 ? $sformatf("%0.1f", delay / 1000.0) : $sformatf("%0.3f", delay / 1000.0);
  endfunction

  function automatic string setting_name();
    string name = "";
    foreach (late_bits[index]) begin
      if (late_ps[late_bits[index]] == 0) continue;
      name = {name, name == "" ? "" : " and ", $sformatf("%0s +%0s ns", late_bits[index], delay_text(late_ps[late_bits[index]]))};
    end
    return name == "" ? "none" : name;
  endfunction

  // late bits that a case saw across a capture edge
  int skewed_cases [string];

  task automatic count_skewed_case(output logic skewed);
    skewed = 1'b0;
    foreach (late_bits[index]) begin
      if (late_ps[late_bits[index]] > 0 && skewed_captures.exists(late_bits[index])) begin
        skewed_cases[late_bits[index]]++;
        skewed = 1'b1;
      end
    end
    skewed_captures.delete();
  endtask

  task automatic check_skewed_cases(input string where);
    foreach (late_bits[index]) begin
      if (late_ps[late_bits[index]] > 0 && !skewed_cases.exists(late_bits[index])) begin
        case_name = $sformatf("%0s[%0s]", where, setting_name());
        fail($sformatf("no reset put %0s late across a capture edge", late_bits[index]));
      end
    end
    skewed_cases.delete();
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

  task automatic skew_resets();
    longint accept_ps;
    plan_t  plan;
    longint reset_edge_ps;
    logic   strict;
    logic   cut_short;
    logic   skewed;
    int     kind;
    int     failed_before;
    int     failing = 0;
    int     skewed_resets = 0;
    int     cases = 0;

    crossing_resets = 0;
    strict_resets = 0;
    ready_to_idle_max = 0;
    ready_to_edge_max = 0;
    for (int nth = 1; nth <= 4; nth++) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        kind = cases % KINDS;
        case_name = $sformatf("skew[%0s, pclk edge %0d, %0d ps]", setting_name(), nth, LAG_PS[lag]);
        failed_before = failures;
        skewed_captures.delete();
        place_command(kind, cases, reset_slot_lead(kind, nth, LAG_PS[lag], cases), accept_ps);
        plan = plan_command(kind, accept_ps);
        reset_edge_ps = pclk_after(plan.deciding_ps, nth) - LAG_PS[lag];
        if ((reset_edge_ps - plan.deciding_ps) % period_ps != 0 || plan.either_slot)
          fail("the command's slot is not where it was placed");
        // a late bit shows the core that much later, so the grace grows by it
        follow_core_reset(plan, reset_edge_ps - period_ps / 2, 40000 + largest_delay(), strict, cut_short);
        version = 1'b0;
        cases++;
        count_skewed_case(skewed);
        skewed_resets += skewed;
        failing += failures > failed_before;
      end
    end
    $display("check skew %0s: %0d resets, %0d inside the crossing, %0d cut short after it, %0d with a skewed capture, %0d failing",
             setting_name(), cases, strict_resets, crossing_resets - strict_resets, skewed_resets, failing);
    $display("check skew %0s reset bound: %0d pclk cycles from the first read of CORE_READY 1 to the first read of BUSY 0 (%0d to the first pclk edge with BUSY 0), %0d resets in the crossing",
             setting_name(), ready_to_idle_max, ready_to_edge_max, crossing_resets);
    check_skewed_cases("skew");
  endtask

  function automatic longint wrapped(input longint value, input longint modulus);
    return (value % modulus + modulus) % modulus;
  endfunction

  // clk edges from the one after rst_n falls to the rise of core_ready:
  // the reset, its second release edge and 273 clear edges
  localparam int READY_EDGES = CORE_RESET_CYCLES + 1 + 273;

  // core resets ahead of a command's slot, placed so that core_ready rises
  // at each offset from the accept over two pclk cycles, and so at both
  // phases of the back-to-back reads. the request is still high, so BUSY
  // falls only after a whole handshake. +ready_points=N sets the count
  task automatic ready_bound();
    longint accept_ps;
    longint offset_ps;
    longint slot_lead_ps;
    longint slot_ps;
    int     back;
    plan_t  plan;
    logic   strict;
    logic   cut_short;
    int     kind;
    int     failed_before;
    int     failing = 0;

    crossing_resets = 0;
    strict_resets = 0;
    ready_to_idle_max = 0;
    ready_to_edge_max = 0;
    for (int point = 0; point < ready_points; point++) begin
      kind = point % KINDS;
      offset_ps = (2 * point + 1) * PCLK_PS / ready_points;
      case_name = $sformatf("ready[%0s, %0d ps]", setting_name(), offset_ps);
      failed_before = failures;

      // the clk edge ahead of the slot at which the reset acts
      slot_lead_ps = 0;
      for (back = 1; back <= 24; back++) begin
        slot_lead_ps = 2 * PCLK_PS + wrapped(offset_ps - (READY_EDGES - back) * period_ps, 2 * PCLK_PS);
        if (slot_lead_ps >= 22000 && slot_lead_ps < 28000 && slot_lead_ps < 32 * period_ps - period_ps / 4 &&
            slot_lead_ps - back * period_ps - period_ps / 2 > 2000)
          break;
      end
      if (back > 24) fail("no slot lead puts core_ready at the offset");

      place_command(kind, point, slot_lead_ps, accept_ps);
      plan = plan_command(kind, accept_ps);
      slot_ps = edge_time(plan.slot_edge);
      if (slot_ps != accept_ps + slot_lead_ps || plan.either_slot) fail("the command's slot is not where it was placed");
      ready_rise_ps = -1;
      follow_core_reset(plan, slot_ps - back * period_ps - period_ps / 2, 40000 + largest_delay(), strict, cut_short);
      if (wrapped(ready_rise_ps - accept_ps, 2 * PCLK_PS) != offset_ps)
        fail($sformatf("core_ready rose %0d ps after the accept, not at the planned offset", ready_rise_ps - accept_ps));
      if (!strict) fail("the reset fell outside the crossing");
      version = 1'b0;
      failing += failures > failed_before;
    end
    $display("check skew %0s ready sweep: %0d resets, core_ready rising every %0d ps over two pclk cycles, %0d failing",
             setting_name(), ready_points, 2 * PCLK_PS / ready_points, failing);
    $display("check skew %0s ready sweep bound: %0d pclk cycles from the first read of CORE_READY 1 to the first read of BUSY 0 (%0d to the first pclk edge with BUSY 0)",
             setting_name(), ready_to_idle_max, ready_to_edge_max);
  endtask

  // commands without a reset, first at every half clk cycle of the slot
  // pattern. one acknowledged a pclk period later never ends BUSY earlier,
  // so the fine pass takes the pclk period up to the latest acknowledge
  // found, and a clk cycle either side. it puts the slot edge between each
  // pair of neighbouring points at which an edge of one clock, moved by its
  // delay, meets an edge of the other, so it meets every order of edges
  // once. +bound_sweep=full takes the whole pattern
  localparam int BOUND_POINTS = 64;
  localparam int EDGES_AFTER_ACCEPT = 20;

  longint phases [$];

  function automatic void find_phases();
    longint meets [$];
    longint gap;

    phases.delete();
    for (int count = 0; count < EDGES_AFTER_ACCEPT; count++) begin
      meets.push_back(wrapped(count * PCLK_PS + request_delay_ps, period_ps));
      meets.push_back(wrapped(count * PCLK_PS - ack_delay_ps, period_ps));
      meets.push_back(wrapped(count * PCLK_PS - hold_delay_ps, period_ps));
    end
    meets.sort();
    foreach (meets[index]) begin
      gap = (index + 1 < meets.size() ? meets[index + 1] : meets[0] + period_ps) - meets[index];
      if (gap >= 2) phases.push_back(wrapped(meets[index] + gap / 2, period_ps));
    end
  endfunction

  // a lead of the slot pattern, or the same lead a pattern earlier or later
  function automatic logic in_window(input longint lead_ps, input longint low_ps, input longint high_ps);
    for (int turn = -1; turn <= 1; turn++)
      if (lead_ps + turn * 32 * period_ps >= low_ps && lead_ps + turn * 32 * period_ps <= high_ps) return 1'b1;
    return 1'b0;
  endfunction

  task automatic busy_bound();
    int     cycles;
    int     edge_cycles;
    longint release_lead_ps;
    longint lead_ps;
    longint latest_ps;
    longint latest_lead_ps;
    longint fine_latest_ps;
    longint low_ps;
    longint high_ps;
    int     longest [KINDS];
    int     longest_edge [KINDS];
    int     worst_cycles = 0;
    int     worst_edge_cycles = 0;
    int     worst_kind = 0;
    longint worst_lead_ps = 0;
    longint worst_release_ps = 0;
    int     commands = 0;
    int     fine_commands = 0;

    find_phases();
    for (int kind = 0; kind < KINDS; kind++) begin
      longest[kind] = 0;
      longest_edge[kind] = 0;
      latest_ps = 0;
      latest_lead_ps = 0;
      for (int point = 0; point < BOUND_POINTS + 32 * phases.size(); point++) begin
        if (point < BOUND_POINTS) begin
          lead_ps = longint'((0.25 + point / 2.0) * period_ps);
        end else begin
          lead_ps = (point - BOUND_POINTS) / phases.size() * period_ps + phases[(point - BOUND_POINTS) % phases.size()];
          if (point == BOUND_POINTS) begin
            low_ps = latest_lead_ps - PCLK_PS - period_ps;
            high_ps = latest_lead_ps + period_ps;
            fine_latest_ps = 0;
          end
          if (bound_sweep != "full" && !in_window(lead_ps, low_ps, high_ps)) continue;
        end
        case_name = $sformatf("bound[%0s, %0s, slot lead %0d ps]", setting_name(), kind_name(kind), lead_ps);
        skewed_captures.delete();
        command_bound(kind, point, lead_ps, cycles, edge_cycles, release_lead_ps);
        commands++;
        if (cycles > EDGES_AFTER_ACCEPT - 2) fail("BUSY reads 1 past the pclk edges whose phases are swept");
        if (point < BOUND_POINTS && release_lead_ps > latest_ps) begin
          latest_ps = release_lead_ps;
          latest_lead_ps = lead_ps;
        end
        if (point >= BOUND_POINTS) begin
          fine_commands++;
          if (release_lead_ps > fine_latest_ps) fine_latest_ps = release_lead_ps;
        end
        if (cycles > worst_cycles || cycles == worst_cycles && edge_cycles > worst_edge_cycles) begin
          worst_cycles = cycles;
          worst_edge_cycles = edge_cycles;
          worst_kind = kind;
          worst_lead_ps = lead_ps;
          worst_release_ps = release_lead_ps;
        end
        if (cycles > longest[kind]) longest[kind] = cycles;
        if (edge_cycles > longest_edge[kind]) longest_edge[kind] = edge_cycles;
      end
      // the coarse pass is half a clk cycle apart, so the latest
      // acknowledge lies at most that much beyond its own latest
      if (bound_sweep != "full" && fine_latest_ps > latest_ps + period_ps / 2) begin
        case_name = $sformatf("bound[%0s, %0s]", setting_name(), kind_name(kind));
        fail($sformatf("the fine pass found an acknowledge %0d ps after the accept, past the coarse pass's %0d ps",
                       fine_latest_ps, latest_ps));
      end
    end
    $display("check skew %0s bound: flip %0d, instrument write %0d, permission write %0d, phase write %0d pclk cycles from the accept to the first read of BUSY 0, %0d commands",
             setting_name(), longest[0], longest[1], longest[2], longest[3], commands);
    $display("check skew %0s first edge: flip %0d, instrument write %0d, permission write %0d, phase write %0d pclk cycles from the accept to the first pclk edge with BUSY 0, %0d phases, %0d commands in the fine pass",
             setting_name(), longest_edge[0], longest_edge[1], longest_edge[2], longest_edge[3], phases.size(), fine_commands);
    $display("check skew %0s longest: %0s accepted %0d ps ahead of a slot edge and acknowledged %0d ps after the accept, %0d pclk cycles to the first read of BUSY 0 and %0d to the first pclk edge with BUSY 0",
             setting_name(), kind_name(worst_kind), worst_lead_ps, worst_release_ps, worst_cycles, worst_edge_cycles);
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
      read_skew();
      apply_skew();
      if (several_late || late_bits.size() == 0) begin
        set_delays();
        skew_resets();
      end else begin
        // one bit, late by each delay in turn and by the last for the bounds
        foreach (SINGLE_DELAY_PS[index]) begin
          late_ps[late_bits[0]] = SINGLE_DELAY_PS[index];
          set_delays();
          skew_resets();
        end
      end
      ready_bound();
      busy_bound();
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

  // a case still running after 100 us has hung
  initial begin
    forever begin
      #10000;
      if (now_ps() - case_start_ps > 100_000_000) begin
        $display("BENCH FAIL watchdog in %0s", case_name);
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
