module wismar_ce_tb;

  localparam int LANE_COUNT = 4;
  localparam int TONE_COUNT = 1024;
  localparam int STIMULUS_DEPTH = 131072;
  localparam int EXPECT_DEPTH = 262144;
  localparam int REPLY_DEPTH = 64;

  localparam int LANES = 1;                // segment parameter the cases are generated for
  localparam int SYMBOL_SPACING = 4300;    // first tone to the next symbol's first tone
  localparam int LTF_TO_DATA = 1100;       // last LTF tone to the next symbol
  localparam int DATA_TO_LTF = 7400;       // last data symbol to the next packet
  localparam int ENABLE_DELAY = 3;         // CONTROL write to the first tone let in
  localparam int LTF_LATENCY = 24;         // last LTF tone to the first row of pass 0
  localparam int FULL_BAND_LATENCY = 21;   // the same with GUARD_HIGH at 1023, as the plan counts it

  localparam logic [1:0] TONE_LTF = 2'd0;
  localparam logic [1:0] TONE_DATA = 2'd1;
  localparam logic [1:0] TONE_CONFIG = 2'd2;
  localparam logic [1:0] TONE_END = 2'd3;

  localparam logic [1:0] BEAT_ROW = 2'd0;
  localparam logic [1:0] BEAT_REPLY = 2'd1;
  localparam logic [1:0] BEAT_STATUS = 2'd2;

  localparam logic [63:0] END_WORD = '1;
  localparam int DRAIN_QUIET = 64;
  localparam int RESET_MARKER_DELAY = 4;   // no row of the old packet from a + 4

  // CLOCK
  real    period_ns = 0.8928;
  logic   clk_bb = 1'b0;
  longint cycle = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_bb = ~clk_bb;
    end
  end

  always @(posedge clk_bb) begin
    cycle <= cycle + 1;
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        tone_valid [LANE_COUNT];
  logic [1:0]  tone_kind [LANE_COUNT];
  logic        tone_first [LANE_COUNT];
  logic [47:0] tone_word [LANE_COUNT];     // {rx1_q, rx1_i, rx0_q, rx0_i}
  logic        matrix_valid [LANE_COUNT];
  logic        matrix_ready [LANE_COUNT];
  logic [1:0]  matrix_kind [LANE_COUNT];
  logic [9:0]  matrix_tone [LANE_COUNT];
  logic        matrix_row [LANE_COUNT];
  logic [47:0] matrix_word [LANE_COUNT];   // {entry1_q, entry1_i, entry0_q, entry0_i}
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  wismar_ce dut (
    .clk_bb               (clk_bb),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .tone_seg0_valid      (tone_valid[0]),
    .tone_seg0_kind       (tone_kind[0]),
    .tone_seg0_first      (tone_first[0]),
    .tone_seg0_rx0_i      (tone_word[0][11:0]),
    .tone_seg0_rx0_q      (tone_word[0][23:12]),
    .tone_seg0_rx1_i      (tone_word[0][35:24]),
    .tone_seg0_rx1_q      (tone_word[0][47:36]),
    .matrix_seg0_valid    (matrix_valid[0]),
    .matrix_seg0_ready    (matrix_ready[0]),
    .matrix_seg0_kind     (matrix_kind[0]),
    .matrix_seg0_tone     (matrix_tone[0]),
    .matrix_seg0_row      (matrix_row[0]),
    .matrix_seg0_entry0_i (matrix_word[0][11:0]),
    .matrix_seg0_entry0_q (matrix_word[0][23:12]),
    .matrix_seg0_entry1_i (matrix_word[0][35:24]),
    .matrix_seg0_entry1_q (matrix_word[0][47:36]),
    .tone_seg1_valid      (tone_valid[1]),
    .tone_seg1_kind       (tone_kind[1]),
    .tone_seg1_first      (tone_first[1]),
    .tone_seg1_rx0_i      (tone_word[1][11:0]),
    .tone_seg1_rx0_q      (tone_word[1][23:12]),
    .tone_seg1_rx1_i      (tone_word[1][35:24]),
    .tone_seg1_rx1_q      (tone_word[1][47:36]),
    .matrix_seg1_valid    (matrix_valid[1]),
    .matrix_seg1_ready    (matrix_ready[1]),
    .matrix_seg1_kind     (matrix_kind[1]),
    .matrix_seg1_tone     (matrix_tone[1]),
    .matrix_seg1_row      (matrix_row[1]),
    .matrix_seg1_entry0_i (matrix_word[1][11:0]),
    .matrix_seg1_entry0_q (matrix_word[1][23:12]),
    .matrix_seg1_entry1_i (matrix_word[1][35:24]),
    .matrix_seg1_entry1_q (matrix_word[1][47:36]),
    .tone_seg2_valid      (tone_valid[2]),
    .tone_seg2_kind       (tone_kind[2]),
    .tone_seg2_first      (tone_first[2]),
    .tone_seg2_rx0_i      (tone_word[2][11:0]),
    .tone_seg2_rx0_q      (tone_word[2][23:12]),
    .tone_seg2_rx1_i      (tone_word[2][35:24]),
    .tone_seg2_rx1_q      (tone_word[2][47:36]),
    .matrix_seg2_valid    (matrix_valid[2]),
    .matrix_seg2_ready    (matrix_ready[2]),
    .matrix_seg2_kind     (matrix_kind[2]),
    .matrix_seg2_tone     (matrix_tone[2]),
    .matrix_seg2_row      (matrix_row[2]),
    .matrix_seg2_entry0_i (matrix_word[2][11:0]),
    .matrix_seg2_entry0_q (matrix_word[2][23:12]),
    .matrix_seg2_entry1_i (matrix_word[2][35:24]),
    .matrix_seg2_entry1_q (matrix_word[2][47:36]),
    .tone_seg3_valid      (tone_valid[3]),
    .tone_seg3_kind       (tone_kind[3]),
    .tone_seg3_first      (tone_first[3]),
    .tone_seg3_rx0_i      (tone_word[3][11:0]),
    .tone_seg3_rx0_q      (tone_word[3][23:12]),
    .tone_seg3_rx1_i      (tone_word[3][35:24]),
    .tone_seg3_rx1_q      (tone_word[3][47:36]),
    .matrix_seg3_valid    (matrix_valid[3]),
    .matrix_seg3_ready    (matrix_ready[3]),
    .matrix_seg3_kind     (matrix_kind[3]),
    .matrix_seg3_tone     (matrix_tone[3]),
    .matrix_seg3_row      (matrix_row[3]),
    .matrix_seg3_entry0_i (matrix_word[3][11:0]),
    .matrix_seg3_entry0_q (matrix_word[3][23:12]),
    .matrix_seg3_entry1_i (matrix_word[3][35:24]),
    .matrix_seg3_entry1_q (matrix_word[3][47:36])
  );

  // RESULTS
  string  test_name = "workload";
  string  case_name;
  string  case_folder = "tests/cases";
  string  next_case;
  int     error_count = 0;
  int     beats_checked = 0;
  int     replies_checked = 0;
  int     reply_errors = 0;
  longint cycle_limit = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // CASE FILES
  logic [31:0]  meta [16];
  logic [255:0] case_stimulus [STIMULUS_DEPTH];
  logic [63:0]  case_lane [LANE_COUNT * EXPECT_DEPTH];
  logic [63:0]  case_reply [REPLY_DEPTH];
  int           case_lines;

  task automatic load_case();
    string path = {case_folder, "/", case_name, "/"};

    meta[0] = '0;
    $readmemh({path, "meta.hex"}, meta);
    case_lines = int'(meta[0]);
    if (case_lines == 0 || case_lines > STIMULUS_DEPTH) begin
      $display("ERROR case %s has %0d stimulus lines", case_name, case_lines);
      $display("BENCH FAIL test=%s case files unreadable", test_name);
      $finish;
    end
    if (meta[8] != 32'(LANES)) begin
      fail($sformatf("case %s was generated for LANES = %0d", case_name, meta[8]));
    end
    $readmemh({path, "stimulus.hex"}, case_stimulus, 0, case_lines - 1);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (meta[1 + lane] > EXPECT_DEPTH) begin
        fail($sformatf("case %s lane %0d has too many lines", case_name, lane));
      end
      $readmemh($sformatf("%sexpect_lane%0d.hex", path, lane), case_lane, lane * EXPECT_DEPTH,
                lane * EXPECT_DEPTH + int'(meta[1 + lane]) - 1);
    end
    if (meta[5] > REPLY_DEPTH) begin
      fail($sformatf("case %s has too many replies", case_name));
    end
    $readmemh({path, "expect_reply.hex"}, case_reply, 0, int'(meta[5]) - 1);
  endtask

  // SCHEDULE
  // The run drives drive_lines in order. Tests derived from a case change
  // only inputs that the specification says leave the results unchanged.
  logic [255:0] drive_lines [$];
  logic [63:0]  expected [LANE_COUNT][$];
  logic [63:0]  expected_replies [$];

  function automatic bit lane_valid(logic [255:0] line, int lane);
    return line[52 * lane + 51];
  endfunction

  function automatic logic [1:0] lane_kind(logic [255:0] line, int lane);
    return line[52 * lane + 48 +: 2];
  endfunction

  function automatic bit lane_first(logic [255:0] line, int lane);
    return line[52 * lane + 50];
  endfunction

  function automatic bit is_read(logic [255:0] line);
    return line[212] && lane_valid(line, 0) && lane_kind(line, 0) == TONE_CONFIG && !line[44];
  endfunction

  function automatic bit is_quiet(logic [255:0] line);
    return line[212] && line[211:208] == 4'hF && line[207:0] == '0;
  endfunction

  function automatic logic [255:0] quiet_line();
    logic [255:0] line = '0;
    line[212] = 1'b1;
    line[211:208] = 4'hF;
    return line;
  endfunction

  task automatic take_case_as_is();
    for (int line = 0; line < case_lines; line++) begin
      drive_lines.push_back(case_stimulus[line]);
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int line = 0; line < int'(meta[1 + lane]); line++) begin
        expected[lane].push_back(case_lane[lane * EXPECT_DEPTH + line]);
      end
    end
    for (int line = 0; line < int'(meta[5]) && case_reply[line] != END_WORD; line++) begin
      expected_replies.push_back({1'b0, case_reply[line][44], case_reply[line][61:0]});
    end
  endtask

  // A second case can follow in the same run. It starts with its own reset, and
  // the first case ends idle with every ready high, so nothing is in flight.
  task automatic append_case(string name);
    string first_name = case_name;

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (expected[lane].size() > 0 && expected[lane][$] == END_WORD) void'(expected[lane].pop_back());
    end
    case_name = name;
    load_case();
    take_case_as_is();
    $display("NOTE case %s follows from cycle %0d", name, drive_lines.size() - case_lines);
    case_name = {first_name, "+", name};
  endtask

  // Cycles of the first packet: first LTF tone, last LTF tone, data starts
  int packet_first_ltf = -1;
  int packet_last_ltf = -1;
  int packet_last_ltf_start = -1;
  int packet_data_start [$];
  int packet_end_line = -1;

  task automatic find_first_packet();
    for (int line = 0; line < drive_lines.size(); line++) begin
      if (!lane_valid(drive_lines[line], 0)) continue;
      case (lane_kind(drive_lines[line], 0))
        TONE_LTF: begin
          if (packet_data_start.size() == 0) begin
            if (packet_first_ltf < 0) packet_first_ltf = line;
            if (lane_first(drive_lines[line], 0)) packet_last_ltf_start = line;
            packet_last_ltf = line;
          end
        end
        TONE_DATA: begin
          if (lane_first(drive_lines[line], 0) && packet_end_line < 0) packet_data_start.push_back(line);
        end
        TONE_END: begin
          if (packet_end_line < 0) packet_end_line = line;
        end
        default: ;
      endcase
    end
    if (packet_first_ltf < 0 || packet_data_start.size() == 0 || packet_end_line < 0) begin
      fail("the case has no whole packet");
    end
  endtask

  // Bring the first data symbol to exactly the specification's minimum after
  // the last LTF symbol by taking quiet cycles out before it. As many are put
  // back at the end, and everything in between moves as one.
  task automatic tighten_ltf_to_data();
    int earliest = packet_last_ltf + LTF_TO_DATA > packet_last_ltf_start + SYMBOL_SPACING ?
                   packet_last_ltf + LTF_TO_DATA : packet_last_ltf_start + SYMBOL_SPACING;
    int excess = packet_data_start[0] - earliest;

    if (excess < 0) fail($sformatf("data symbol 0 starts %0d cycles after the last LTF tone", packet_data_start[0] - packet_last_ltf));
    for (int count = 0; count < excess; count++) begin
      if (!is_quiet(drive_lines[packet_data_start[0] - 1 - count])) begin
        fail("the cycles before data symbol 0 are not quiet");
        return;
      end
    end
    for (int count = 0; count < excess; count++) begin
      drive_lines.delete(packet_data_start[0] - 1);
      drive_lines.push_back(quiet_line());
    end
    foreach (packet_data_start[index]) packet_data_start[index] -= excess;
    packet_end_line -= excess;
    $display("NOTE data symbol 0 in cycle %0d, %0d cycles after the last LTF tone", packet_data_start[0],
             packet_data_start[0] - packet_last_ltf);
  endtask

  // Hold ready low on a lane from early in pass 0 until every pilot of the
  // first data symbol is in. The spacing of the case keeps pass 0 ahead of
  // the second data symbol, so no overrun can follow, but the passes end
  // later, so quiet cycles are added at the end.
  task automatic hold_ready_through_pilots(int lane, int from_last_ltf);
    int stop = packet_data_start[0] + TONE_COUNT + 8;

    for (int line = packet_last_ltf + from_last_ltf; line < stop; line++) begin
      drive_lines[line][208 + lane] = 1'b0;
    end
    $display("NOTE lane %0d ready low in cycles %0d to %0d", lane, packet_last_ltf + from_last_ltf, stop - 1);
  endtask

  // Short ready drops on every lane during pass 0, three to six cycles long
  // and a few cycles apart. The varying lengths step the ring pointers of the
  // output buffers round, so that a beat waits in each ring entry while newer
  // beats arrive behind it.
  task automatic ready_drops(int from_last_ltf, int count);
    int line = packet_last_ltf + from_last_ltf;

    for (int drop = 0; drop < count; drop++) begin
      for (int low = 0; low < 3 + drop % 4; low++) begin
        drive_lines[line][211:208] = 4'h0;
        line++;
      end
      line += 5 + drop % 3;
    end
    $display("NOTE %0d ready drops on every lane from cycle %0d to %0d", count, packet_last_ltf + from_last_ltf, line);
  endtask

  // With matrix_seg0_ready low and no pass running, eight reads of
  // IDENTIFICATION fill the lane 0 buffer and the reply register, so some
  // find it full. Those get no reply and set the top STATUS[1], which is
  // then read, cleared and read again.
  task automatic drop_replies();
    logic [255:0] line;
    logic [63:0]  reply_run_word = {1'b1, 15'd0, 4'h0, 12'h000, 32'h5743_0001};

    for (int index = 0; index < 90; index++) begin
      line = index >= 4 && index < 20 && index % 2 == 0 ? config_line(1'b0, 12'h000, '0) : quiet_line();
      line[208] = 1'b0;
      drive_lines.push_back(line);
    end
    add_quiet_cycles(40);
    drive_lines.push_back(config_line(1'b0, 12'h002, '0));
    add_quiet_cycles(30);
    drive_lines.push_back(config_line(1'b1, 12'h002, 32'd2));
    add_quiet_cycles(4);
    drive_lines.push_back(config_line(1'b0, 12'h002, '0));
    add_quiet_cycles(30);
    expected_replies.push_back(reply_run_word);
    expected_replies.push_back({16'd0, 4'h0, 12'h002, 32'h2});
    expected_replies.push_back({16'd0, 4'h0, 12'h002, 32'h0});
  endtask

  task automatic add_quiet_cycles(int count);
    repeat (count) drive_lines.push_back(quiet_line());
  endtask

  // REGISTER MAP
  // Writable bits and reset value of every register whose value follows from
  // the writes alone. Segment and top STATUS and the tracker's read-only
  // results are left to the cases, which have the model's values.
  typedef struct packed {
    bit          mapped;
    bit          checked;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_t;

  function automatic register_t register_of(logic [3:0] target, logic [7:0] offset);
    register_t entry = '{mapped: 1'b1, checked: 1'b1, mask: '0, reset_value: '0};

    case (target)
      4'd0: begin
        case (offset)
          8'h00: entry.reset_value = 32'h5743_0001;
          8'h01: entry.mask = 32'h1;
          8'h02: entry.checked = 1'b0;
          default: entry.mapped = 1'b0;
        endcase
      end
      4'd1, 4'd2, 4'd3, 4'd4, 4'd5: begin
        case (offset) inside
          8'h00: entry.mask = 32'h1;
          8'h01: entry.checked = 1'b0;
          8'h02: entry = '{1'b1, 1'b1, 32'hFFFF_FFFF, 32'hF384_3EC5};
          8'h03: entry = '{1'b1, 1'b1, 32'hFFFF_FFFF, 32'hE782_3B21};
          8'h04: entry = '{1'b1, 1'b1, 32'hFFFF_FFFF, 32'hDC72_3537};
          8'h05: entry = '{1'b1, 1'b1, 32'hFFFF, 32'h0200};
          8'h06: entry = '{1'b1, 1'b1, 32'hFFFF, 32'h0800};
          8'h07: entry = '{1'b1, 1'b1, 32'hFFFF, 32'h2000};
          8'h08, 8'h0B: entry.mask = 32'h3FF;
          8'h09, 8'h0A: entry = '{1'b1, 1'b1, 32'h3FF, 32'd1023};
          8'h0C: entry.mask = 32'hFF;
          8'h0D: entry.mask = 32'h7F;
          [8'h10:8'h1F]: entry.mask = 32'h3FF;
          [8'h20:8'h42]: entry.mask = 32'hFFFF_FFFF;
          8'h43: entry.mask = 32'h7FFF_FFFF;
          default: entry.mapped = 1'b0;
        endcase
      end
      4'd6: begin
        case (offset)
          8'h00, 8'h03, 8'h07: ;
          8'h01: entry = '{1'b1, 1'b1, 32'hFFFF, 32'h6000};
          8'h02: entry = '{1'b1, 1'b1, 32'hFFFF, 32'h1000};
          8'h04, 8'h05, 8'h06: entry.checked = 1'b0;
          default: entry.mapped = 1'b0;
        endcase
      end
      default: entry.mapped = 1'b0;
    endcase
    return entry;
  endfunction

  // Register values as the writes of the stimulus leave them, for the
  // segments, the top and the tracker
  logic [31:0] segment_shadow [4][256];
  logic [31:0] top_shadow [256];
  logic [31:0] tracker_shadow [256];

  task automatic reset_shadows();
    for (int offset = 0; offset < 256; offset++) begin
      for (int segment = 0; segment < 4; segment++) segment_shadow[segment][offset] = register_of(4'd2, 8'(offset)).reset_value;
      top_shadow[offset] = register_of(4'd0, 8'(offset)).reset_value;
      tracker_shadow[offset] = register_of(4'd6, 8'(offset)).reset_value;
    end
  endtask

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    register_t entry = register_of(address[11:8], address[7:0]);
    logic [31:0] value = data & entry.mask;

    if (!entry.mapped || !entry.checked || entry.mask == '0) return;
    case (address[11:8])
      4'd0: top_shadow[address[7:0]] = value;
      4'd1: for (int segment = 0; segment < 4; segment++) segment_shadow[segment][address[7:0]] = value;
      4'd2, 4'd3, 4'd4, 4'd5: segment_shadow[address[11:8] - 2][address[7:0]] = value;
      4'd6: tracker_shadow[address[7:0]] = value;
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] shadow_read(logic [11:0] address);
    case (address[11:8])
      4'd0: return top_shadow[address[7:0]];
      4'd1: return segment_shadow[0][address[7:0]];
      4'd2, 4'd3, 4'd4, 4'd5: return segment_shadow[address[11:8] - 2][address[7:0]];
      4'd6: return tracker_shadow[address[7:0]];
      default: return '0;
    endcase
  endfunction

  function automatic logic [255:0] config_line(logic write, logic [11:0] address, logic [31:0] data);
    logic [255:0] line = quiet_line();

    line[51:0] = {1'b1, 1'b0, TONE_CONFIG, 3'b000, write, address, data};
    return line;
  endfunction

  // Reads wait 17 cycles, so no reply can be dropped
  task automatic append_read(logic [11:0] address);
    register_t entry = register_of(address[11:8], address[7:0]);

    drive_lines.push_back(config_line(1'b0, address, '0));
    add_quiet_cycles(16);
    expected_replies.push_back({16'd0, 3'd0, !entry.mapped, address, entry.mapped ? shadow_read(address) : 32'd0});
  endtask

  task automatic append_write(logic [11:0] address, logic [31:0] data);
    drive_lines.push_back(config_line(1'b1, address, data));
    shadow_write(address, data);
  endtask

  // Each read follows its write in the next cycle, which must already see it
  task automatic check_register(logic [11:0] address);
    if (!register_of(address[11:8], address[7:0]).checked) return;
    append_read(address);
    append_write(address, 32'hFFFF_FFFF);
    append_read(address);
    append_write(address, 32'h5AC3_A53C ^ {4{address[7:0]}});
    append_read(address);
  endtask

  // After the case, every register of the top, the segments and the tracker
  // is read, written with ones and a pattern and read back, and so are one
  // broadcast write and unmapped addresses.
  task automatic check_registers();
    reset_shadows();
    foreach (drive_lines[line]) begin
      if (!drive_lines[line][212]) reset_shadows();
      else if (lane_valid(drive_lines[line], 0) && lane_kind(drive_lines[line], 0) == TONE_CONFIG && drive_lines[line][44]) begin
        shadow_write(drive_lines[line][43:32], drive_lines[line][31:0]);
      end
    end

    for (int offset = 0; offset < 4; offset++) check_register({4'd0, 8'(offset)});
    check_register(12'h0FF);
    for (int target = 2; target <= 5; target++) begin
      for (int offset = 0; offset < 'h50; offset++) check_register({4'(target), 8'(offset)});
    end
    check_register(12'h2FF);
    append_write(12'h107, 32'h0000_1234);
    append_write(12'h407, 32'h0000_4321);
    for (int target = 1; target <= 5; target++) append_read({4'(target), 8'h07});
    for (int offset = 0; offset < 9; offset++) check_register({4'd6, 8'(offset)});

    // The tracker's results and the top STATUS keep the values that the
    // case's own last reads and its meta file give.
    for (int offset = 4; offset <= 6; offset++) begin
      append_case_value({4'd6, 8'(offset)});
    end
    drive_lines.push_back(config_line(1'b0, 12'h002, '0));
    add_quiet_cycles(16);
    expected_replies.push_back({16'd0, 4'd0, 12'h002, meta[11]});
    check_register(12'h6FF);
    check_register(12'h700);
    check_register(12'hF42);
    add_quiet_cycles(20);
  endtask

  task automatic append_case_value(logic [11:0] address);
    int found = -1;

    foreach (expected_replies[index]) begin
      if (expected_replies[index][43:32] == address && !expected_replies[index][63]) found = index;
    end
    if (found < 0) begin
      fail($sformatf("case %s reads no register %h", case_name, address));
      return;
    end
    drive_lines.push_back(config_line(1'b0, address, '0));
    add_quiet_cycles(16);
    expected_replies.push_back(expected_replies[found]);
  endtask

  // Before the case's first config write, every register is read once for
  // its reset value. The cycles after move as one.
  task automatic read_reset_values();
    int           first_write = -1;
    int           reads_before = 0;
    logic [255:0] reads [$];
    register_t    entry;
    logic [11:0]  address;

    foreach (drive_lines[line]) begin
      if (is_read(drive_lines[line])) reads_before++;
      if (drive_lines[line][212] && lane_valid(drive_lines[line], 0) && lane_kind(drive_lines[line], 0) == TONE_CONFIG
          && drive_lines[line][44]) begin
        first_write = line;
        break;
      end
    end
    if (first_write < 0 || !drive_lines[first_write - 1][212]) begin
      fail("the case writes no register after its reset");
      return;
    end

    for (int target = 0; target <= 6; target++) begin
      for (int offset = 0; offset < 'h50; offset++) begin
        address = {4'(target), 8'(offset)};
        entry = register_of(address[11:8], address[7:0]);
        if (target == 1 || !entry.checked || (!entry.mapped && offset > 8'h08)) continue;
        reads.push_back(config_line(1'b0, address, '0));
        repeat (16) reads.push_back(quiet_line());
        expected_replies.insert(reads_before, {16'd0, 3'd0, !entry.mapped, address, entry.reset_value});
        reads_before++;
      end
    end
    foreach (reads[index]) drive_lines.insert(first_write + index, reads[index]);
    $display("NOTE %0d reset values read before cycle %0d", reads.size() / 17, first_write + reads.size());
  endtask

  // The write that sets CONTROL.receive_enable lets in the beats presented
  // ENABLE_DELAY cycles after it, and the case's first LTF tone comes then.
  // Packet ends in the cycles between must be dropped, or each would add a
  // status beat.
  task automatic ends_before_enable();
    int write_line = -1;

    foreach (drive_lines[line]) begin
      if (drive_lines[line][212] && lane_valid(drive_lines[line], 0) && lane_kind(drive_lines[line], 0) == TONE_CONFIG
          && drive_lines[line][44] && drive_lines[line][43:32] == 12'h001 && drive_lines[line][0]) begin
        write_line = line;
        break;
      end
    end
    if (write_line < 0 || !lane_valid(drive_lines[write_line + ENABLE_DELAY], 0)) begin
      fail("the case has no tone right after its enable write");
      return;
    end
    for (int line = write_line + 1; line < write_line + ENABLE_DELAY; line++) begin
      if (!is_quiet(drive_lines[line])) fail("the cycles after the enable write are not quiet");
      for (int lane = 0; lane < LANE_COUNT; lane++) drive_lines[line][52 * lane +: 52] = {1'b1, 1'b0, TONE_END, 48'd0};
    end
    $display("NOTE packet ends in cycles %0d to %0d, after the enable write", write_line + 1, write_line + ENABLE_DELAY - 1);
  endtask

  // Config reads of IDENTIFICATION in idle cycles inside the LTF symbols,
  // between tones, 17 cycles apart at least. Their replies go in among the
  // case's in read order.
  task automatic read_inside_symbols();
    int reads_before = 0;
    int added = 0;
    int tones = TONE_COUNT;
    int next_read = 0;

    for (int line = 0; line < drive_lines.size() && line <= packet_last_ltf; line++) begin
      if (is_read(drive_lines[line])) reads_before++;
      if (lane_valid(drive_lines[line], 0) && lane_kind(drive_lines[line], 0) == TONE_LTF) begin
        tones = lane_first(drive_lines[line], 0) ? 1 : tones + 1;
      end
      else if (tones < TONE_COUNT && drive_lines[line][207:0] == '0 && line >= next_read) begin
        drive_lines[line][51:0] = {1'b1, 1'b0, TONE_CONFIG, 4'd0, 12'h000, 32'd0};
        expected_replies.insert(reads_before, {16'd0, 4'd0, 12'h000, 32'h5743_0001});
        reads_before++;
        added++;
        next_read = line + 17;
      end
    end
    $display("NOTE %0d reads between the tones of LTF symbols", added);
    if (added == 0) fail("the case has no idle cycle inside an LTF symbol");
  endtask

  // The purpose of a case, checked on its expected replies
  task automatic check_reply_field(logic [11:0] address, int low, int width, logic [31:0] value);
    bit found = 1'b0;

    foreach (expected_replies[index]) begin
      if (expected_replies[index][43:32] == address) begin
        found = 1'b1;
        if (((expected_replies[index][31:0] >> low) & ((32'd1 << width) - 1)) != value) begin
          fail($sformatf("case %s: reply of %h does not hold %0d in bits %0d and up", case_name, address, value, low));
        end
        break;
      end
    end
    if (!found) fail($sformatf("case %s reads no register %h", case_name, address));
  endtask

  task automatic check_last_reply_field(logic [11:0] address, int low, int width, logic [31:0] value);
    int found = -1;

    foreach (expected_replies[index]) begin
      if (expected_replies[index][43:32] == address) found = index;
    end
    if (found < 0) fail($sformatf("case %s reads no register %h", case_name, address));
    else if (((expected_replies[found][31:0] >> low) & ((32'd1 << width) - 1)) != value) begin
      fail($sformatf("case %s: last reply of %h does not hold %0d in bits %0d and up", case_name, address, value, low));
    end
  endtask

  // Send the packet a second time, its first LTF symbol at the minimum
  // spacing after the last data symbol of the first. Every register keeps
  // its value and the loop restarts at the packet, so the results repeat.
  // Without the packet end the LTF symbol alone opens the second packet, and
  // the first sends no status beat.
  task automatic repeat_packet(bit with_end);
    int           splice = packet_data_start[packet_data_start.size() - 1] + DATA_TO_LTF;
    int           reads_before = 0;
    int           reads_repeated = 0;
    logic [63:0]  replies [$];
    logic [255:0] tail [$];

    for (int line = 0; line < splice; line++) begin
      if (is_read(drive_lines[line])) reads_before++;
      if (line > packet_end_line && !is_quiet(drive_lines[line])) fail($sformatf("cycle %0d before the splice is not quiet", line));
    end
    for (int line = packet_first_ltf; line < splice; line++) begin
      if (is_read(drive_lines[line])) reads_repeated++;
    end
    for (int line = packet_first_ltf; line < drive_lines.size(); line++) begin
      tail.push_back(drive_lines[line]);
    end
    while (drive_lines.size() > splice) void'(drive_lines.pop_back());
    foreach (tail[line]) drive_lines.push_back(tail[line]);

    replies = expected_replies;
    expected_replies.delete();
    foreach (replies[index]) begin
      if (index < reads_before) expected_replies.push_back(replies[index]);
    end
    foreach (replies[index]) begin
      if (index >= reads_before - reads_repeated) expected_replies.push_back(replies[index]);
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int packet_lines = expected[lane].size() - 1;
      for (int line = 0; line < packet_lines; line++) begin
        if (expected[lane][line][63]) fail("the case holds a marker, so its packet cannot be repeated");
        expected[lane].insert(packet_lines + line, expected[lane][line]);
      end
      if (!with_end) begin
        if (expected[lane][packet_lines - 1][60:59] != BEAT_STATUS) fail("the packet does not end with a status beat");
        expected[lane].delete(packet_lines - 1);
      end
    end
    if (!with_end) begin
      drive_lines[packet_end_line][207:0] = '0;
    end
    $display("NOTE second packet at cycle %0d, %0d cycles after the last data symbol started%s", splice, DATA_TO_LTF,
             with_end ? "" : ", with no packet end before it");
  endtask

  // From cycle a + 3, when the block is in reset, up to the first config write
  // after it, put tones and packet ends on all lanes wherever lane 0 is idle,
  // and toggle ready. In cycle b + 3, the first after the reset, lane 0 holds
  // the case's read, lanes 1 to 3 get a tone beside it and every ready is
  // high. The block is in reset or has receive_enable at 0, so it must take
  // none of the tones.
  task automatic tones_while_in_reset();
    int reset_line = -1;
    int release_line = -1;
    int added = 0;

    for (int line = 1; line < drive_lines.size(); line++) begin
      if (!drive_lines[line][212] && drive_lines[line - 1][212] && reset_line < 0) reset_line = line;
      if (drive_lines[line][212] && !drive_lines[line - 1][212] && reset_line >= 0) begin
        release_line = line;
        break;
      end
    end
    if (release_line < 0) begin
      fail("the case has no reset in traffic");
      return;
    end
    if (!is_read(drive_lines[release_line + 3])) fail("the case has no read in the first cycle after the reset");

    for (int line = reset_line + 3; line < drive_lines.size(); line++) begin
      if (drive_lines[line][212] && lane_valid(drive_lines[line], 0) && lane_kind(drive_lines[line], 0) == TONE_CONFIG
          && drive_lines[line][44]) break;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (drive_lines[line][207:0] == '0 || (line == release_line + 3 && lane > 0)) begin
          drive_lines[line][52 * lane +: 52] = {1'b1, line % 3 != 2, line % 3 == 2 ? TONE_END : 2'(line % 3),
                                                24'(line * 7919 + lane), 24'(line * 104729)};
          added++;
        end
      end
      drive_lines[line][208 +: 4] = line == release_line + 3 ? 4'hF : 4'(line);
    end
    $display("NOTE reset in cycle %0d, released in cycle %0d, %0d beats put on idle lanes", reset_line, release_line, added);
  endtask

  // EXPECTED BEATS
  int     lane_index [LANE_COUNT];
  int     beats_taken [LANE_COUNT];
  int     groups_taken [LANE_COUNT];
  longint group_first_cycle [LANE_COUNT][$];
  longint group_last_cycle [LANE_COUNT][$];
  longint first_row_cycle [LANE_COUNT];

  function automatic logic [63:0] lane_line(int lane);
    return lane_index[lane] < expected[lane].size() ? expected[lane][lane_index[lane]] : END_WORD;
  endfunction

  function automatic bit is_end(logic [63:0] line);
    return line == END_WORD;
  endfunction

  function automatic bit is_marker(logic [63:0] line);
    return line[63] && !is_end(line);
  endfunction

  function automatic void skip_group(int lane);
    lane_index[lane]++;
    while (!lane_line(lane)[61] && !lane_line(lane)[63]) begin
      lane_index[lane]++;
    end
  endfunction

  function automatic bit beat_matches(logic [63:0] line, logic [1:0] kind, logic [9:0] tone, logic row, logic [47:0] word);
    return line[60:59] == kind && line[58:49] === tone && line[48] === row && line[47:0] === word;
  endfunction

  longint last_beat_cycle = 0;

  function automatic void take_lane_beat(int lane, logic [1:0] kind, logic [9:0] tone, logic row, logic [47:0] word);
    logic [63:0] line;

    beats_taken[lane]++;
    last_beat_cycle = cycle;
    forever begin
      line = lane_line(lane);
      if (is_end(line) || is_marker(line)) begin
        fail($sformatf("lane %0d unexpected beat kind %0d tone %0d row %0d", lane, kind, tone, row));
        return;
      end
      if (beat_matches(line, kind, tone, row, word)) break;
      if (!line[62]) begin
        fail($sformatf("lane %0d line %0d expected kind %0d tone %0d row %0d %h, got kind %0d tone %0d row %0d %h", lane,
                       lane_index[lane], line[60:59], line[58:49], line[48], line[47:0], kind, tone, row, word));
        lane_index[lane]++;
        return;
      end
      skip_group(lane);
    end

    beats_checked++;
    if (line[61]) begin
      group_first_cycle[lane].push_back(cycle);
    end
    lane_index[lane]++;
    if (lane_line(lane)[61] || lane_line(lane)[63]) begin
      group_last_cycle[lane].push_back(cycle);
      groups_taken[lane]++;
    end
  endfunction

  // A reset marker closes every group before it, four cycles after rst_n falls
  int reset_markers [LANE_COUNT][$];

  function automatic void find_reset_markers();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int index = 0; index < expected[lane].size(); index++) begin
        if (is_marker(expected[lane][index]) && expected[lane][index][62:61] == 2'd0) reset_markers[lane].push_back(index);
      end
    end
  endfunction

  function automatic void pass_reset_markers();
    int marker;

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (reset_markers[lane].size() == 0) continue;
      marker = reset_markers[lane][0];
      if (cycle < longint'(expected[lane][marker][31:0]) + RESET_MARKER_DELAY) continue;
      while (lane_index[lane] < marker) begin
        if (!lane_line(lane)[62]) begin
          fail($sformatf("lane %0d line %0d never left before the reset", lane, lane_index[lane]));
          break;
        end
        skip_group(lane);
      end
      lane_index[lane] = marker + 1;
      void'(reset_markers[lane].pop_front());
    end
  endfunction

  // An expected reply with bit 63 set stands for a run of 1 to 6 equal
  // replies, for reads whose count of replies the specification leaves free.
  int reply_run = 0;

  function automatic bit reply_matches(logic [63:0] expected_reply, logic [47:0] word);
    return word === expected_reply[47:0];
  endfunction

  function automatic void take_reply(logic [47:0] word, logic [9:0] tone, logic row);
    if (tone !== 10'd0 || row !== 1'b0) begin
      reply_errors++;
      fail($sformatf("config reply %h with tone %0d row %0d", word, tone, row));
    end
    if (expected_replies.size() > 0 && expected_replies[0][63] && reply_run > 0 && !reply_matches(expected_replies[0], word)) begin
      void'(expected_replies.pop_front());
      reply_run = 0;
    end
    if (expected_replies.size() == 0) begin
      reply_errors++;
      fail($sformatf("unexpected config reply %h", word));
      return;
    end
    replies_checked++;
    if (!reply_matches(expected_replies[0], word)) begin
      reply_errors++;
      fail($sformatf("config reply expected %h got %h", expected_replies[0][47:0], word));
    end
    if (!expected_replies[0][63]) begin
      void'(expected_replies.pop_front());
    end
    else if (++reply_run > 6) begin
      reply_errors++;
      fail($sformatf("more than six replies %h", word));
    end
  endfunction

  // Outputs are judged once the first reset has acted
  int reset_cycles = 0;

  always @(posedge clk_bb) begin
    if (!rst_n && reset_cycles <= RESET_MARKER_DELAY) reset_cycles <= reset_cycles + 1;
  end

  // A beat that waits for ready must stay as it is, except where a reset
  // drops it
  logic [60:0] waiting_beat [LANE_COUNT];
  bit          waiting [LANE_COUNT];
  longint      last_reset_cycle = -100;

  function automatic void check_waiting_beat(int lane);
    logic [60:0] beat = {matrix_kind[lane], matrix_tone[lane], matrix_row[lane], matrix_word[lane]};

    if (!rst_n) last_reset_cycle = cycle;
    if (waiting[lane] && cycle > last_reset_cycle + RESET_MARKER_DELAY && (matrix_valid[lane] !== 1'b1 || beat !== waiting_beat[lane])) begin
      fail($sformatf("lane %0d beat changed or withdrawn before ready", lane));
    end
    waiting[lane] = matrix_valid[lane] === 1'b1 && matrix_ready[lane] !== 1'b1;
    waiting_beat[lane] = beat;
  endfunction

  // OUTPUT MONITOR
  // Outputs are sampled a quarter period after the falling edge, when the
  // ready of the cycle is driven. A beat leaves when valid and ready are high.
  always @(negedge clk_bb) begin
    #(period_ns / 4.0);
    pass_reset_markers();
    for (int lane = 0; lane < LANE_COUNT && reset_cycles > RESET_MARKER_DELAY; lane++) begin
      check_waiting_beat(lane);
      if (matrix_valid[lane] === 1'b1 && matrix_kind[lane] == BEAT_ROW && first_row_cycle[lane] < 0) begin
        first_row_cycle[lane] = cycle;
      end
      if (matrix_valid[lane] === 1'b1 && matrix_ready[lane] === 1'b1) begin
        case (matrix_kind[lane])
          BEAT_ROW, BEAT_STATUS: take_lane_beat(lane, matrix_kind[lane], matrix_tone[lane], matrix_row[lane], matrix_word[lane]);
          BEAT_REPLY: begin
            if (lane == 0) take_reply(matrix_word[0], matrix_tone[0], matrix_row[0]);
            else fail($sformatf("config reply on lane %0d", lane));
          end
          default: fail($sformatf("lane %0d beat of kind %0d", lane, matrix_kind[lane]));
        endcase
      end
      else if (matrix_valid[lane] !== 1'b0 && matrix_valid[lane] !== 1'b1) begin
        fail($sformatf("lane %0d valid is unknown", lane));
      end
    end
  end

  // STIMULUS
  task automatic drive_line(logic [255:0] line);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      tone_valid[lane] = line[52 * lane + 51];
      tone_first[lane] = line[52 * lane + 50];
      tone_kind[lane] = line[52 * lane + 48 +: 2];
      tone_word[lane] = line[52 * lane +: 48];
      matrix_ready[lane] = line[208 + lane];
    end
    rst_n = line[212];
  endtask

  // WATCHDOG
  always @(posedge clk_bb) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog at cycle %0d", cycle_limit));
      finish_run();
    end
  end

  // CLOSING CHECKS
  function automatic bit rows_missing();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int index = lane_index[lane]; index < expected[lane].size(); index++) begin
        if (!is_end(expected[lane][index]) && !is_marker(expected[lane][index]) && !expected[lane][index][62]) return 1'b1;
      end
    end
    return expected_replies.size() > 0 && !expected_replies[0][63];
  endfunction

  task automatic check_leftovers();
    logic [63:0] line;

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int index = lane_index[lane]; index < expected[lane].size(); index++) begin
        line = expected[lane][index];
        if (is_end(line) || is_marker(line) || line[62]) continue;
        fail($sformatf("lane %0d line %0d and later never left (kind %0d tone %0d row %0d)", lane, index,
                       line[60:59], line[58:49], line[48]));
        break;
      end
    end
    if (expected_replies.size() > 0 && expected_replies[0][63] && reply_run > 0) begin
      void'(expected_replies.pop_front());
    end
    if (expected_replies.size() > 0) begin
      reply_errors++;
      fail($sformatf("%0d config replies never left, next %h", expected_replies.size(), expected_replies[0][47:0]));
    end
  endtask

  // Latency of the first packet's pass 0, on the slowest lane. In the full
  // band the sums are due only after the last accumulation, and the sweep
  // must wait for the length they give, so that case takes exactly the
  // plan's count.
  task automatic print_latency(string figure, int exact = -1);
    longint latency = -1;

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (first_row_cycle[lane] < 0) begin
        fail($sformatf("lane %0d sent no row", lane));
        return;
      end
      if (first_row_cycle[lane] - packet_last_ltf > latency) latency = first_row_cycle[lane] - packet_last_ltf;
    end
    $display("FIGURE %s %0d", figure, latency);
    if (latency > LTF_LATENCY) fail($sformatf("first row %0d cycles after the last LTF tone", latency));
    if (exact >= 0 && latency != exact) fail($sformatf("first row %0d cycles after the last LTF tone, not %0d", latency, exact));
  endtask

  task automatic print_figures();
    int pass = 5;

    if (packet_last_ltf < 0) return;
    print_latency("ltf_latency_cycles");
    if (group_first_cycle[0].size() > pass && group_last_cycle[0].size() > pass) begin
      $display("FIGURE symbol_cycles %0d", group_last_cycle[0][pass] - group_first_cycle[0][pass] + 1);
    end
  endtask

  task automatic finish_run();
    $display("SUMMARY test=%s case=%s cycles=%0d beats=%0d replies=%0d reply_errors=%0d errors=%0d", test_name, case_name,
             cycle, beats_checked, replies_checked, reply_errors, error_count);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      $display("SUMMARY lane %0d beats=%0d groups=%0d first_row_cycle=%0d", lane, beats_taken[lane], groups_taken[lane],
               first_row_cycle[lane]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, error_count);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      tone_valid[lane] = 1'b0;
      tone_kind[lane] = '0;
      tone_first[lane] = 1'b0;
      tone_word[lane] = '0;
      matrix_ready[lane] = 1'b0;
      lane_index[lane] = 0;
      beats_taken[lane] = 0;
      groups_taken[lane] = 0;
      first_row_cycle[lane] = -1;
      waiting[lane] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    case (test_name)
      "stall_pass0", "packet_spacing", "no_packet_end": case_name = "ltf_two";
      default: case_name = test_name;
    endcase
    load_case();
    take_case_as_is();
    if ($value$plusargs("then=%s", next_case)) append_case(next_case);
    find_first_packet();
    if (case_name == "ltf_two") tighten_ltf_to_data();
    case (test_name)
      "stall_pass0": begin
        // Both stalls start within 100 cycles of pass 0's first row, which was
        // seen to leave several beats in each lane's output buffer ring.
        hold_ready_through_pilots(1, 40);
        hold_ready_through_pilots(2, 100);
        add_quiet_cycles(2400);
        drop_replies();
      end
      "flat_shift": begin
        for (int target = 2; target <= 5; target++) check_reply_field({4'(target), 8'h01}, 4, 2, 32'd3);
        read_reset_values();
        check_registers();
      end
      "overrun": begin
        for (int target = 2; target <= 5; target++) check_reply_field({4'(target), 8'h01}, 0, 1, 32'd1);
        check_last_reply_field(12'h401, 0, 1, 32'd0);
        check_last_reply_field(12'h201, 0, 1, 32'd1);
      end
      "packet_spacing": repeat_packet(1'b1);
      "no_packet_end": repeat_packet(1'b0);
      "reset": tones_while_in_reset();
      "ltf_two": begin
        ends_before_enable();
        read_inside_symbols();
        ready_drops(200, 24);
      end
      default: ;
    endcase
    find_reset_markers();
    cycle_limit = drive_lines.size() + meta[9] + 20000;
    $display("RUN test=%s case=%s lines=%0d period_ns=%f", test_name, case_name, drive_lines.size(), period_ns);

    foreach (drive_lines[line]) begin
      @(negedge clk_bb);
      drive_line(drive_lines[line]);
    end
    // The model's drain assumes a row for every cycle with ready high. Rows
    // that come later are still checked, as long as they keep coming.
    repeat (int'(meta[9])) begin
      @(negedge clk_bb);
      drive_line(quiet_line());
    end
    while (cycle < last_beat_cycle + DRAIN_QUIET && rows_missing() && cycle < cycle_limit - 10) begin
      @(negedge clk_bb);
    end
    @(negedge clk_bb);
    #(period_ns / 2.0);

    check_leftovers();
    if (test_name == "workload") print_figures();
    if (test_name == "limits") print_latency("full_band_ltf_latency_cycles", FULL_BAND_LATENCY);
    finish_run();
  end

endmodule
