package rdr_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rdr_pkg::NUM_SEGMENTS;
  import rdr_hash_pkg::*;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
  localparam logic [11:0] ADDRESS_TARGET = 12'h00C;
  localparam logic [11:0] ADDRESS_DATA0 = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5244_5201;
  localparam logic [31:0] TARGET_FIELDS = 32'h00FF_0337;

  localparam int TABLE_INSTRUMENT = 0;
  localparam int TABLE_PERMISSION = 1;
  localparam int TABLE_PHASE = 2;

  // reason codes
  localparam int REASON_ACCEPT = 0;
  localparam int REASON_INSTRUMENT_MISS = 1;
  localparam int REASON_SEGMENT_RANGE = 2;
  localparam int REASON_PHASE_CLOSED = 3;
  localparam int REASON_PHASE_ORDER_TYPE = 4;
  localparam int REASON_PHASE_SIDE = 5;
  localparam int REASON_PHASE_LOT_CLASS = 6;
  localparam int REASON_PHASE_QUANTITY = 7;
  localparam int REASON_PERMISSION_MISS = 8;
  localparam int REASON_PERMISSION_ORDER_TYPE = 9;
  localparam int REASON_PERMISSION_SIDE = 10;
  localparam int REASON_PERMISSION_QUANTITY = 11;

  // operations of the bench's APB agent
  localparam int OP_TRANSFER = 0;
  localparam int OP_STAGE = 1;
  localparam int OP_ISSUE = 2;
  localparam int OP_FINISH = 3;
  localparam int OP_COMMIT = 4;
  localparam int OP_WAIT_IDLE = 5;
  localparam int OP_WAIT_READY = 6;

  localparam int LATENCY = 17;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // symbol hash and way addresses
  // Functions here carry Verilator's no_inline_task so that their loops are built
  // once, not at each of the bench's many call sites, which keeps its build short.
  function automatic logic [10:0] symbol_hash(logic [63:0] symbol);
    /* verilator no_inline_task */
    logic [10:0] result;
    for (int i = 0; i < 11; i++) result[i] = ^(symbol & SYMBOL_ROWS[i]);
    return result;
  endfunction

  function automatic int instrument_bank(logic [63:0] symbol);
    /* verilator no_inline_task */
    logic [10:0] hash;
    hash = symbol_hash(symbol);
    return int'(hash[10:8]);
  endfunction

  function automatic logic [7:0] instrument_address(int way, logic [63:0] symbol);
    /* verilator no_inline_task */
    logic [10:0] hash;
    logic [7:0] offset;
    hash = symbol_hash(symbol);
    offset = '0;
    if (way > 0) begin
      for (int j = 0; j < 8; j++) offset[j] = ^(symbol & INST_WAY_ROWS[way-1][j]);
    end
    return hash[7:0] ^ offset;
  endfunction

  // permission hash over {segment, firm}
  function automatic logic [10:0] permission_hash(logic [6:0] segment, logic [15:0] firm);
    /* verilator no_inline_task */
    logic [22:0] key;
    logic [10:0] result;
    key = {segment, firm};
    for (int i = 0; i < 11; i++) result[i] = ^(key & PERM_ROWS[i]);
    return result;
  endfunction

  function automatic int permission_bank(logic [6:0] segment, logic [15:0] firm);
    /* verilator no_inline_task */
    logic [10:0] hash;
    hash = permission_hash(segment, firm);
    return int'(hash[10:8]);
  endfunction

  function automatic logic [7:0] permission_address(int way, logic [6:0] segment, logic [15:0] firm);
    /* verilator no_inline_task */
    logic [22:0] key;
    logic [10:0] hash;
    logic [7:0] offset;
    key = {segment, firm};
    hash = permission_hash(segment, firm);
    offset = '0;
    if (way > 0) begin
      for (int j = 0; j < 8; j++) offset[j] = ^(key & PERM_WAY_ROWS[way-1][j]);
    end
    return hash[7:0] ^ offset;
  endfunction

  // The hashes are linear over GF(2), so a key that meets chosen hash bits is
  // found by elimination rather than by search. The result's parity with row i
  // equals bit i of targets, and it differs from the seed only in pivot bits.
  // solved is 0 when the rows contradict each other.
  function automatic logic [63:0] solve_key(logic [63:0] seed, logic [63:0] rows[24], logic [23:0] targets,
                                            int count, output bit solved);
    /* verilator no_inline_task */
    logic [63:0] basis[24];
    logic [23:0] values;
    int pivot[24];
    int rank;
    logic [63:0] row;
    logic value;
    logic [63:0] change;

    rank = 0;
    values = '0;
    solved = 1'b1;
    for (int i = 0; i < count; i++) begin
      row = rows[i];
      value = targets[i] ^ (^(rows[i] & seed));
      for (int k = 0; k < rank; k++) begin
        if (row[pivot[k]]) begin
          row ^= basis[k];
          value ^= values[k];
        end
      end
      if (row == '0) begin
        if (value) solved = 1'b0;
        continue;
      end
      pivot[rank] = 0;
      while (!row[pivot[rank]]) pivot[rank]++;
      for (int k = 0; k < rank; k++) begin
        if (basis[k][pivot[rank]]) begin
          basis[k] ^= row;
          values[k] ^= value;
        end
      end
      basis[rank] = row;
      values[rank] = value;
      rank++;
    end

    change = '0;
    for (int k = 0; k < rank; k++) change[pivot[k]] = values[k];
    return seed ^ change;
  endfunction

  // a symbol of the given bank whose slot in one way is at address, with the
  // way's offset fixed too where offset_fixed is set (ways 1 to 3)
  function automatic logic [63:0] solve_symbol(logic [63:0] seed, int bank, int way, logic [7:0] address,
                                               logic [7:0] offset, bit offset_fixed, output bit solved);
    /* verilator no_inline_task */
    logic [63:0] rows[24];
    logic [23:0] targets;
    int count;
    targets = '0;
    for (int i = 0; i < 3; i++) begin
      rows[i] = SYMBOL_ROWS[8 + i];
      targets[i] = 1'(bank >> i);
    end
    count = 3;
    for (int j = 0; j < 8; j++) begin
      rows[count] = (way == 0) ? SYMBOL_ROWS[j] : SYMBOL_ROWS[j] ^ INST_WAY_ROWS[way-1][j];
      targets[count] = address[j];
      count++;
    end
    if (way > 0 && offset_fixed) begin
      for (int j = 0; j < 8; j++) begin
        rows[count] = INST_WAY_ROWS[way-1][j];
        targets[count] = offset[j];
        count++;
      end
    end
    return solve_key(seed, rows, targets, count, solved);
  endfunction

  // a firm whose permission key with segment lands in the given bank, way and address
  function automatic logic [15:0] solve_firm(logic [15:0] seed, logic [6:0] segment, int bank, int way,
                                             logic [7:0] address, output bit solved);
    /* verilator no_inline_task */
    logic [63:0] rows[24];
    logic [23:0] targets;
    logic [22:0] row;
    int count;
    targets = '0;
    count = 0;
    for (int i = 0; i < 11; i++) begin
      row = PERM_ROWS[i];
      if (i < 8 && way > 0) row ^= PERM_WAY_ROWS[way-1][i];
      rows[count] = {48'd0, row[15:0]};
      targets[count] = ((i < 8) ? address[i] : 1'(bank >> (i - 8))) ^ (^(row[22:16] & segment));
      count++;
    end
    return 16'(solve_key({48'd0, seed}, rows, targets, count, solved));
  endfunction

  // record, entry and header layouts
  function automatic logic [127:0] instrument_record(logic [63:0] symbol, logic [15:0] index,
                                                     logic [6:0] segment, logic [3:0] lot_class,
                                                     logic [15:0] collar_low, logic [15:0] collar_high,
                                                     logic [1:0] live);
    /* verilator no_inline_task */
    logic [127:0] record;
    record = '0;
    record[63:0] = symbol;
    record[79:64] = index;
    record[86:80] = segment;
    record[90:87] = lot_class;
    record[106:91] = collar_low;
    record[122:107] = collar_high;
    record[124:123] = live;
    return record;
  endfunction

  function automatic logic [63:0] permission_record(logic [15:0] firm, logic [6:0] segment,
                                                    logic [15:0] order_types, logic [3:0] sides,
                                                    logic [18:0] maximum, logic [1:0] live);
    /* verilator no_inline_task */
    logic [63:0] record;
    record[15:0] = firm;
    record[22:16] = segment;
    record[38:23] = order_types;
    record[42:39] = sides;
    record[61:43] = maximum;
    record[63:62] = live;
    return record;
  endfunction

  function automatic logic [63:0] phase_entry(logic [3:0] code, logic [15:0] order_types,
                                              logic [3:0] sides, logic [15:0] lot_classes,
                                              logic [23:0] maximum);
    /* verilator no_inline_task */
    return {maximum, lot_classes, sides, order_types, code};
  endfunction

  function automatic logic [159:0] order_header(logic [63:0] symbol, logic [15:0] firm,
                                                logic [3:0] order_type, logic [1:0] side,
                                                logic [31:0] quantity, logic [9:0] session,
                                                logic [31:0] tag);
    /* verilator no_inline_task */
    return {tag, session, quantity, side, order_type, firm, symbol};
  endfunction

  function automatic logic [127:0] with_live(logic [127:0] record, int table_id, logic [1:0] live);
    /* verilator no_inline_task */
    logic [127:0] result;
    result = record;
    if (table_id == TABLE_INSTRUMENT) result[124:123] = live;
    else result[63:62] = live;
    return result;
  endfunction

  function automatic string describe_verdict(logic [95:0] verdict);
    /* verilator no_inline_task */
    return $sformatf("tag %08h accept %0d reason %0d index %04h collar %04h..%04h session %03h",
                     verdict[31:0], verdict[42], verdict[47:43], verdict[63:48], verdict[79:64],
                     verdict[95:80], verdict[41:32]);
  endfunction

  function automatic string describe_header(logic [159:0] header);
    /* verilator no_inline_task */
    return $sformatf("symbol %016h firm %04h type %0d side %0d quantity %0d tag %08h",
                     header[63:0], header[79:64], header[83:80], header[85:84], header[117:86],
                     header[159:128]);
  endfunction

  // one staged write or flip, and where it may take effect
  class tb_command;

    bit flip;
    int table_id;
    int bank;
    int way;
    int address;
    logic [127:0] data;
    string name;

    // the reserved slot of the switch lies in [low, high], or never if allowed
    longint low;
    longint high;
    longint closure;
    bit may_vanish;
    bit cancelled;
    bit conflict;

    function new(string name, bit flip, int table_id = 0, int bank = 0, int way = 0, int address = 0,
                 logic [127:0] data = '0);
      this.name = name;
      this.flip = flip;
      this.table_id = table_id;
      this.bank = bank;
      this.way = way;
      this.address = address;
      this.data = data;
      low = 0;
      high = NEVER;
      closure = NEVER;
    endfunction

    function bit feasible();
      longint top;
      top = (high < closure) ? high : closure;
      if (low <= top) return 1;
      return may_vanish && high == NEVER;
    endfunction

    function void saw_old(longint slot);
      if (slot + 1 > low) low = slot + 1;
    endfunction

    function void saw_new(longint slot);
      if (slot < high) high = slot;
    endfunction

    function bit applied();
      return high != NEVER;
    endfunction

    function bit vanished();
      return closure != NEVER && low > closure;
    endfunction

  endclass

  // one request to the APB agent
  class apb_operation;

    int kind;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int refused;
    tb_command command;
    logic [31:0] result;

    function new(int kind);
      this.kind = kind;
      write = 1'b0;
      address = '0;
      data = '0;
      mask = '0;
      refused = 0;
      result = '0;
    endfunction

  endclass

  // one accepted header and its expected verdicts
  class tb_message;

    longint accept_edge;
    longint slot;
    bit version;
    logic [159:0] header;
    logic [95:0] expect_old;
    logic [95:0] expect_new;
    tb_command pending;

  endclass

  // tables, version and verdict rules
  class tb_model;

    logic [127:0] instrument[8][4][256];
    logic [63:0] permission[8][4][256];
    logic [63:0] phase[128][2];
    bit version;
    tb_command pending;

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 4; w++) begin
          for (int a = 0; a < 256; a++) begin
            instrument[b][w][a] = '0;
            permission[b][w][a] = '0;
          end
        end
      end
      for (int s = 0; s < 128; s++) begin
        phase[s][0] = '0;
        phase[s][1] = '0;
      end
      version = 0;
      if (pending != null) pending.cancelled = 1;
      pending = null;
    endfunction

    function void apply(tb_command command);
      if (command.flip) begin
        version = !version;
        return;
      end
      case (command.table_id)
        TABLE_INSTRUMENT: instrument[command.bank][command.way][command.address] = command.data;
        TABLE_PERMISSION: permission[command.bank][command.way][command.address] = command.data[63:0];
        TABLE_PHASE: begin
          if (command.address[6:0] < NUM_SEGMENTS)
            phase[command.address[6:0]][command.way[0]] = command.data[63:0];
        end
        default: ;
      endcase
    endfunction

    function logic [127:0] read_instrument(int bank, int way, int address, tb_command overlay);
      if (overlay != null && !overlay.flip && overlay.table_id == TABLE_INSTRUMENT &&
          overlay.bank == bank && overlay.way == way && overlay.address == address)
        return overlay.data;
      return instrument[bank][way][address];
    endfunction

    function logic [63:0] read_permission(int bank, int way, int address, tb_command overlay);
      if (overlay != null && !overlay.flip && overlay.table_id == TABLE_PERMISSION &&
          overlay.bank == bank && overlay.way == way && overlay.address == address)
        return overlay.data[63:0];
      return permission[bank][way][address];
    endfunction

    function logic [63:0] read_phase(int segment, bit entry_version, tb_command overlay);
      if (overlay != null && !overlay.flip && overlay.table_id == TABLE_PHASE &&
          overlay.address[6:0] == segment && overlay.way[0] == entry_version &&
          segment < NUM_SEGMENTS)
        return overlay.data[63:0];
      return phase[segment][entry_version];
    endfunction

    function bit live_anywhere(int table_id, int bank, int way, int address);
      if (table_id == TABLE_INSTRUMENT) return |instrument[bank][way][address][124:123];
      return |permission[bank][way][address][63:62];
    endfunction

    // first way whose slot for this key is live in neither version
    function int free_way(int table_id, logic [63:0] symbol, logic [6:0] segment, logic [15:0] firm,
                          int first = 0);
      int bank;
      int way;
      logic [7:0] address;
      bank = (table_id == TABLE_INSTRUMENT) ? instrument_bank(symbol) : permission_bank(segment, firm);
      for (int i = 0; i < 4; i++) begin
        way = (first + i) % 4;
        address = (table_id == TABLE_INSTRUMENT) ? instrument_address(way, symbol)
                                                 : permission_address(way, segment, firm);
        if (!live_anywhere(table_id, bank, way, address)) return way;
      end
      return -1;
    endfunction

    function logic [95:0] resolve(logic [159:0] header, bit message_version, tb_command overlay);
      logic [63:0] symbol;
      logic [15:0] firm;
      logic [3:0] order_type;
      logic [1:0] side;
      logic [31:0] quantity;
      logic [127:0] record;
      logic [127:0] candidate;
      logic [63:0] rights;
      logic [63:0] slot;
      logic [63:0] entry;
      logic [6:0] segment;
      logic [3:0] lot_class;
      logic [95:0] verdict;
      bit hit;
      bit permitted;
      int bank;
      int reason;

      symbol = header[63:0];
      firm = header[79:64];
      order_type = header[83:80];
      side = header[85:84];
      quantity = header[117:86];

      verdict = '0;
      verdict[31:0] = header[159:128];
      verdict[41:32] = header[127:118];

      // instrument lookup, lowest matching way
      bank = instrument_bank(symbol);
      hit = 0;
      record = '0;
      for (int w = 0; w < 4; w++) begin
        candidate = read_instrument(bank, w, int'(instrument_address(w, symbol)), overlay);
        if (!hit && candidate[63:0] == symbol && candidate[123 + message_version]) begin
          hit = 1;
          record = candidate;
        end
      end

      if (!hit) begin
        reason = REASON_INSTRUMENT_MISS;
      end else begin
        segment = record[86:80];
        lot_class = record[90:87];
        verdict[63:48] = record[79:64];
        verdict[79:64] = record[106:91];
        verdict[95:80] = record[122:107];
        if (segment >= NUM_SEGMENTS) begin
          reason = REASON_SEGMENT_RANGE;
        end else begin
          entry = read_phase(segment, message_version, overlay);

          // permission lookup, lowest matching way
          bank = permission_bank(segment, firm);
          permitted = 0;
          rights = '0;
          for (int w = 0; w < 4; w++) begin
            slot = read_permission(bank, w, int'(permission_address(w, segment, firm)), overlay);
            if (!permitted && slot[15:0] == firm && slot[22:16] == segment &&
                slot[62 + message_version]) begin
              permitted = 1;
              rights = slot;
            end
          end

          if (entry[3:0] == 4'd0) reason = REASON_PHASE_CLOSED;
          else if (!entry[4 + order_type]) reason = REASON_PHASE_ORDER_TYPE;
          else if (!entry[20 + side]) reason = REASON_PHASE_SIDE;
          else if (!entry[24 + lot_class]) reason = REASON_PHASE_LOT_CLASS;
          else if (quantity > {8'd0, entry[63:40]}) reason = REASON_PHASE_QUANTITY;
          else if (!permitted) reason = REASON_PERMISSION_MISS;
          else if (!rights[23 + order_type]) reason = REASON_PERMISSION_ORDER_TYPE;
          else if (!rights[39 + side]) reason = REASON_PERMISSION_SIDE;
          else if (quantity > {13'd0, rights[61:43]}) reason = REASON_PERMISSION_QUANTITY;
          else reason = REASON_ACCEPT;
        end
      end

      verdict[42] = (reason == REASON_ACCEPT);
      verdict[47:43] = 5'(reason);
      return verdict;
    endfunction

  endclass

endpackage
