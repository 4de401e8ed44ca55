// ----------------------------------------------------------------------
// correlator_tb.sv    Self-checking testbench of the stub correlator
// ----------------------------------------------------------------------

module correlator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     COLUMNS             = 120;
  localparam int     ROWS                = 16;
  localparam int     STUB_DELAY          = 6;
  localparam int     DERANDOMIZER_FRAMES = 6;
  localparam int     NO_RETURN_WAIT      = 64;
  localparam int     RING_TIMEOUT        = 256;
  localparam int     LATENCY_LIMIT       = 48;
  localparam int     PRINT_LIMIT         = 40;
  localparam longint RING_OFFSET_PS      = 1250;
  localparam longint RING_RESET_WAIT_PS  = 1000;

  // Both resets rise half-way through cycle -13, 12.5 cycles before edge 0,
  // so crossing 0 is the first one that starts four crossings or more after
  // the release. They start high and fall only after several edges of both
  // clocks, so that the synchronized resets inside the design fall too. A
  // two-state simulator sees no falling edge on a reset that starts low, and
  // registers on a clock that is gated off would then never be reset.
  localparam int     RELEASE_CYCLE       = -13;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic          clk           = 1'b0;
  logic          ring_clk      = 1'b0;
  logic          rst_n         = 1'b1;
  logic          ring_rst_n;
  logic          scan_en       = 1'b0;
  logic          test_mode     = 1'b0;
  logic [8:0]    scan_in       = '0;
  logic [8:0]    scan_out;
  logic [1919:0] hit           = '0;
  logic [63:0]   strip_lane    = '1;
  logic          trigger       = 1'b0;
  logic          crossing_sync = 1'b0;
  logic [63:0]   stub_lane;
  logic [15:0]   l1_lane;
  logic [7:0]    ring_in       = '0;
  logic [7:0]    ring_out;

  logic          power_on_n         = 1'b1;
  logic          power_on_done      = 1'b0;
  logic          ring_reset_release = 1'b1;

  assign ring_rst_n = power_on_n & ring_reset_release;

  correlator dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hit           (hit),
    .strip_lane    (strip_lane),
    .trigger       (trigger),
    .crossing_sync (crossing_sync),
    .stub_lane     (stub_lane),
    .l1_lane       (l1_lane),
    .ring_in       (ring_in),
    .ring_out      (ring_out)
  );

  // ----------------------------------------------------------------------
  // Case tables
  // ----------------------------------------------------------------------

  typedef string field_list_t[$];

  typedef struct {
    int  crossing;
    bit  write;
    int  hop;
    int  address;
    int  data;
    bit  data_free;
    int  status;
    bit  status_free;
    bit  status_either;
    bit  no_return;
    int  line;
  } packet_t;

  typedef struct {
    int crossing;
    int length;
  } ring_reset_t;

  string         case_name       = "";
  string         case_folder     = "tests/cases";
  string         stimulus_path   = "";
  string         expected_path   = "";
  real           period_ns       = 8.333;
  real           ring_period_ns  = 100.0;
  int            slots           = 8;
  int            list_words      = 0;
  int            frame_words     = 0;
  int            end_crossing    = -1;
  int            broadcast_extra = 0;
  int            return_extra    = 0;
  int            stub_delay      = STUB_DELAY;
  int            quarter_reset_offset = 0;

  bit [1919:0]   hit_table [int];
  bit [63:0]     strip_table [int];
  bit            trigger_table [int];
  int            sync_table [int];
  bit            extra_sync_table [int];
  int            core_reset_table [int];
  bit            reset_pulse_table [int];
  bit            test_mode_table [int];
  bit            wait_table [int];
  ring_reset_t   ring_resets [$];
  packet_t       packets [$];

  bit [63:0]     stub_table [int];
  bit            l1_free_table [int];
  int            frame_start [$];
  bit            frame_start_held [$];
  bit [15:0]     frame_word [$];
  bit            frame_word_free [$];
  int            frame_total      = -1;
  bit            rate_figure      = 1'b0;
  bit            latency_figure   = 1'b0;

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  longint        period_ps        = 0;
  longint        ring_period_ps   = 0;
  longint        edge0_ps         = 0;
  int            first_cycle      = 0;
  int            assert_cycle     = 0;
  int            cycle            = 0;
  int            ring_cycle       = -1;
  int            drain_end        = 0;

  int            mismatches       = 0;
  int            stubs_checked    = 0;
  int            frames_seen      = 0;
  int            frames_correct   = 0;
  int            packets_done     = 0;
  int            latency_crossing = -1;
  int            latency_cycles   = -1;
  string         field_problem    = "";
  bit            reset_pulsed     = 1'b0;
  bit            aborted          = 1'b0;
  bit            completed        = 1'b0;
  int            reply_windows    = 0;

`ifdef QUARTER_RESET_OFFSET

  // ----------------------------------------------------------------------
  // Quarter reset release
  // ----------------------------------------------------------------------

  // A synchronizer one stage shorter or longer than the design's ends the
  // quarters' core reset one cycle before or after the top's. It reaches
  // inside the design, so it is built only with QUARTER_RESET_OFFSET
  // defined, and a case that needs it fails without.
  logic [2:0] quarter_release_stage;
  logic       quarter_core_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quarter_release_stage <= '0;
    else
      quarter_release_stage <= {quarter_release_stage[1:0], 1'b1};
  end

  assign quarter_core_rst_n = test_mode ? rst_n :
                              quarter_reset_offset < 0 ? quarter_release_stage[0] :
                                                         quarter_release_stage[2];

  // The force is made again at every change, since one of the simulators in
  // use keeps the value that a force of a net expression had when made.
  task automatic force_quarter_resets();
    forever begin
      force dut.u_quarter_0.u_core_reset.synchronized = quarter_core_rst_n;
      force dut.u_quarter_1.u_core_reset.synchronized = quarter_core_rst_n;
      force dut.u_quarter_2.u_core_reset.synchronized = quarter_core_rst_n;
      force dut.u_quarter_3.u_core_reset.synchronized = quarter_core_rst_n;
      @(quarter_core_rst_n);
    end
  endtask

`endif

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= PRINT_LIMIT)
      $display("MISMATCH %s", text);
    else if (mismatches == PRINT_LIMIT + 1)
      $display("MISMATCH (further mismatches are counted, not printed)");
  endfunction

  // The process waits after $finish, so that nothing more of it runs while
  // the simulator closes the time step.
  task automatic abort(string text);
    $display("ERROR %s", text);
    aborted = 1'b1;
    $finish;
    #1ns;
  endtask

  // ----------------------------------------------------------------------
  // Crossing arithmetic
  // ----------------------------------------------------------------------

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
      quotient--;
    return quotient;
  endfunction

  function automatic int crossing_of(int cycle_index);
    return int'(floor_div(longint'(cycle_index), 3));
  endfunction

  function automatic int phase_of(int cycle_index);
    return cycle_index - 3 * crossing_of(cycle_index);
  endfunction

  function automatic int crossing_at(longint time_ps);
    return int'(floor_div(time_ps - edge0_ps, 3 * period_ps));
  endfunction

  // ----------------------------------------------------------------------
  // Field parsing
  // ----------------------------------------------------------------------

  // Tab, line feed and carriage return are compared by code, because one
  // of the simulators in use reads the escape "\r" in a literal as r.
  function automatic field_list_t split_line(string line);
    field_list_t fields;
    int start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character = (i < line.len()) ? line.getc(i) : 8'h20;
      bit  comment = (character == "#");
      bit  blank = comment || character == " " || character == 8'd9 ||
                   character == 8'd10 || character == 8'd13;
      if (blank && start >= 0) begin
        fields.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = i;
      end
      if (comment)
        break;
    end
    return fields;
  endfunction

  function automatic int decimal(string text);
    int value = 0;
    bit negative = (text.len() > 1 && text.getc(0) == "-");
    int first = negative ? 1 : 0;
    if (text.len() == 0 || text.len() > 9 + first) begin
      field_problem = {"bad number '", text, "'"};
      return 0;
    end
    for (int i = first; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (character < "0" || character > "9") begin
        field_problem = {"bad number '", text, "'"};
        return 0;
      end
      value = 10 * value + int'(character) - int'("0");
    end
    return negative ? -value : value;
  endfunction

  function automatic bit [63:0] hexadecimal(string text);
    bit [63:0] value = '0;
    int first = (text.len() > 2 && text.substr(0, 1) == "0x") ? 2 : 0;
    if (text.len() == first || text.len() > 16 + first) begin
      field_problem = {"bad hex number '", text, "'"};
      return '0;
    end
    for (int i = first; i < text.len(); i++) begin
      byte    character = text.getc(i);
      bit [3:0] digit;
      if (character >= "0" && character <= "9")
        digit = 4'(int'(character) - int'("0"));
      else if (character >= "a" && character <= "f")
        digit = 4'(int'(character) - int'("a") + 10);
      else if (character >= "A" && character <= "F")
        digit = 4'(int'(character) - int'("A") + 10);
      else begin
        field_problem = {"bad hex number '", text, "'"};
        return '0;
      end
      value = {value[59:0], digit};
    end
    return value;
  endfunction

  function automatic bit is_free(string text);
    return text == "-" || text == "--";
  endfunction

  function automatic void expect_fields(field_list_t fields, int count);
    if (fields.size() != count)
      field_problem = $sformatf("'%s' line needs %0d fields, has %0d",
                                fields[0], count, fields.size());
  endfunction

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------

  task automatic add_hit(int crossing, string text);
    int          dot = -1;
    int          column, row;
    bit [1919:0] bits;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) == ".")
        dot = i;
    if (dot <= 0 || dot == text.len() - 1) begin
      field_problem = {"bad hit '", text, "'"};
      return;
    end
    column = decimal(text.substr(0, dot - 1));
    row    = decimal(text.substr(dot + 1, text.len() - 1));
    if (column < 0 || column >= COLUMNS || row < 0 || row >= ROWS) begin
      field_problem = {"hit out of range '", text, "'"};
      return;
    end
    bits = hit_table.exists(crossing) ? hit_table[crossing] : '0;
    bits[ROWS * column + row] = 1'b1;
    hit_table[crossing] = bits;
  endtask

  task automatic add_packet(field_list_t fields);
    packet_t packet;
    expect_fields(fields, 7);
    if (field_problem != "")
      return;
    if (fields[2] != "w" && fields[2] != "r") begin
      field_problem = {"bad access '", fields[2], "'"};
      return;
    end
    packet.crossing      = decimal(fields[1]);
    packet.write         = (fields[2] == "w");
    packet.hop           = decimal(fields[3]);
    packet.address       = int'(hexadecimal(fields[4]));
    packet.data_free     = is_free(fields[5]);
    packet.data          = packet.data_free ? 0 : int'(hexadecimal(fields[5]));
    packet.no_return     = (fields[6] == "none");
    packet.status_either = (fields[6] == "01/02");
    packet.status_free   = is_free(fields[6]) || packet.no_return || packet.status_either;
    packet.status        = packet.status_free ? 0 : int'(hexadecimal(fields[6]));
    packet.line          = 0;
    if (packet.hop < 0 || packet.hop > 7 || packet.address > 255 ||
        packet.data > 255 || packet.status > 255)
      field_problem = "ring packet field out of range";
    packets.push_back(packet);
  endtask

  task automatic load_stimulus(string path);
    int          file;
    int          line_number = 0;
    string       line = "";
    field_list_t fields;
    file = $fopen(path, "r");
    if (file == 0)
      abort({"cannot open ", path});
    while ($fgets(line, file) > 0) begin
      line_number++;
      fields = split_line(line);
      if (fields.size() == 0)
        continue;
      case (fields[0])
        "slots": begin
          expect_fields(fields, 2);
          slots = decimal(fields[1]);
        end
        "ring_period_ns": begin
          expect_fields(fields, 2);
          ring_period_ns = fields[1].atoreal();
        end
        "end": begin
          expect_fields(fields, 2);
          end_crossing = decimal(fields[1]);
        end
        "H": begin
          int crossing = (fields.size() > 1) ? decimal(fields[1]) : 0;
          for (int i = 2; i < fields.size(); i++)
            add_hit(crossing, fields[i]);
        end
        "S": begin
          bit [63:0] lanes = '0;
          expect_fields(fields, 10);
          for (int i = 0; i < 8 && field_problem == ""; i++)
            lanes[8*i +: 8] = 8'(hexadecimal(fields[2 + i]));
          if (field_problem == "")
            strip_table[decimal(fields[1])] = lanes;
        end
        "T": begin
          expect_fields(fields, 2);
          trigger_table[decimal(fields[1])] = 1'b1;
        end
        "Y": begin
          expect_fields(fields, 3);
          if (field_problem == "")
            sync_table[decimal(fields[1])] = is_free(fields[2]) ? -1 : decimal(fields[2]);
        end
        "X": begin
          int phase;
          expect_fields(fields, 3);
          phase = (field_problem == "") ? decimal(fields[2]) : 0;
          if (field_problem == "" && (phase < 0 || phase > 2))
            field_problem = "X line phase out of range";
          if (field_problem == "")
            extra_sync_table[3 * decimal(fields[1]) + phase] = 1'b1;
        end
        "quarter_reset_offset": begin
          expect_fields(fields, 2);
          quarter_reset_offset = decimal(fields[1]);
          if (field_problem == "" && (quarter_reset_offset < -1 || quarter_reset_offset > 1))
            field_problem = "quarter_reset_offset takes -1, 0 or 1";
        end
        "C": begin
          expect_fields(fields, 4);
          if (field_problem == "")
            core_reset_table[3 * decimal(fields[1]) + decimal(fields[2])] = decimal(fields[3]);
        end
        "P": begin
          expect_fields(fields, 3);
          if (field_problem == "")
            reset_pulse_table[3 * decimal(fields[1]) + decimal(fields[2])] = 1'b1;
        end
        "M": begin
          expect_fields(fields, 4);
          if (field_problem == "")
            test_mode_table[3 * decimal(fields[1]) + decimal(fields[2])] = (decimal(fields[3]) != 0);
        end
        "Q": begin
          ring_reset_t ring_reset;
          expect_fields(fields, 3);
          if (field_problem == "") begin
            ring_reset.crossing = decimal(fields[1]);
            ring_reset.length   = decimal(fields[2]);
            ring_resets.push_back(ring_reset);
          end
        end
        "R": begin
          add_packet(fields);
          if (field_problem == "")
            packets[packets.size() - 1].line = line_number;
        end
        "W": begin
          expect_fields(fields, 2);
          wait_table[decimal(fields[1])] = 1'b1;
        end
        default:
          field_problem = {"unknown line '", fields[0], "'"};
      endcase
      if (field_problem != "")
        abort($sformatf("%s:%0d: %s", path, line_number, field_problem));
    end
    $fclose(file);
  endtask

  task automatic load_expected(string path);
    int          file;
    int          line_number = 0;
    string       line = "";
    field_list_t fields;
    file = $fopen(path, "r");
    if (file == 0)
      abort({"cannot open ", path});
    while ($fgets(line, file) > 0) begin
      line_number++;
      fields = split_line(line);
      if (fields.size() == 0)
        continue;
      case (fields[0])
        "L": begin
          expect_fields(fields, 3);
          if (field_problem == "")
            stub_table[decimal(fields[1])] = hexadecimal(fields[2]);
        end
        "F": begin
          expect_fields(fields, 3 + frame_words);
          if (field_problem == "" && decimal(fields[1]) != frame_start.size())
            field_problem = $sformatf("frame %s out of order", fields[1]);
          if (field_problem == "") begin
            // A start that ends in '=' waits for its strip word, so no reserve register moves it
            string start_text = fields[2];
            bit    held       = start_text.len() > 1 && start_text.getc(start_text.len() - 1) == "=";
            if (held)
              start_text = start_text.substr(0, start_text.len() - 2);
            frame_start.push_back(is_free(start_text) ? -1 : decimal(start_text));
            frame_start_held.push_back(held);
            for (int i = 0; i < frame_words; i++) begin
              frame_word_free.push_back(is_free(fields[3 + i]));
              frame_word.push_back(is_free(fields[3 + i]) ? 16'h0 :
                                   16'(hexadecimal(fields[3 + i])));
            end
          end
        end
        "frames": begin
          expect_fields(fields, 2);
          frame_total = decimal(fields[1]);
        end
        "l1_free": begin
          expect_fields(fields, 2);
          if (field_problem == "")
            l1_free_table[decimal(fields[1])] = 1'b1;
        end
        "figure": begin
          expect_fields(fields, 2);
          if (fields[1] == "l1_rate_khz")
            rate_figure = 1'b1;
          else if (fields[1] == "stub_latency_cycles")
            latency_figure = 1'b1;
          else
            field_problem = {"unknown figure '", fields[1], "'"};
        end
        default:
          field_problem = {"unknown line '", fields[0], "'"};
      endcase
      if (field_problem != "")
        abort($sformatf("%s:%0d: %s", path, line_number, field_problem));
    end
    $fclose(file);
    if (frame_total < 0)
      frame_total = frame_start.size();
  endtask

  // The latency is taken on the first crossing whose stub word differs from
  // the words of the seven crossings before it, so that an older word on the
  // lanes cannot be mistaken for it.
  function automatic int latency_candidate();
    int fallback = -1;
    foreach (stub_table[crossing]) begin
      bit distinct = 1'b1;
      if (stub_table[crossing] == '1)
        continue;
      for (int back = 1; back <= stub_delay + 1; back++)
        if (!stub_table.exists(crossing - back) ||
            stub_table[crossing - back] == stub_table[crossing])
          distinct = 1'b0;
      if (distinct)
        return crossing;
      if (fallback < 0 && stub_table.exists(crossing - 1) &&
          stub_table[crossing - 1] != stub_table[crossing])
        fallback = crossing;
    end
    return fallback;
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  task automatic drive_clock();
    longint high_ps = period_ps / 2;
    longint low_ps  = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      cycle++;
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  task automatic drive_ring_clock();
    longint high_ps = ring_period_ps / 2;
    longint low_ps  = ring_period_ps - high_ps;
    #(RING_OFFSET_PS * 1ps);
    forever begin
      ring_cycle++;
      ring_clk = 1'b1;
      #(high_ps * 1ps);
      ring_clk = 1'b0;
      #(low_ps * 1ps);
    end
  endtask

  task automatic watchdog(longint limit_ps);
    #(limit_ps * 1ps);
    abort($sformatf("watchdog: run still busy at crossing %0d", crossing_of(cycle)));
  endtask

  // ----------------------------------------------------------------------
  // Core stimulus
  // ----------------------------------------------------------------------

  // Inputs change at the falling edge, so every value of cycle k is seen by
  // the rising edge k+1 with half a period of setup and hold.
  task automatic drive_core_side();
    int core_reset_end = first_cycle;
    forever begin
      int crossing, phase, next;
      @(negedge clk);
      crossing = crossing_of(cycle);
      phase    = phase_of(cycle);

      // resets
      if (cycle == assert_cycle)
        power_on_n = 1'b0;
      // The design's assertions hold from its first reset on, not from a random start
      if (cycle == assert_cycle + 4)
        $asserton;
      if (cycle == RELEASE_CYCLE) begin
        power_on_n    = 1'b1;
        power_on_done = 1'b1;
      end
      if (core_reset_table.exists(cycle) && cycle + core_reset_table[cycle] > core_reset_end)
        core_reset_end = cycle + core_reset_table[cycle];
      rst_n = power_on_n && cycle >= core_reset_end;
      if (test_mode_table.exists(cycle))
        test_mode = test_mode_table[cycle];

      // crossing sync and trigger
      if (sync_table.exists(crossing))
        crossing_sync = (sync_table[crossing] == phase);
      else
        crossing_sync = (phase == 0);
      if (extra_sync_table.exists(cycle))
        crossing_sync = 1'b1;
      trigger = (phase == 0) && trigger_table.exists(crossing);

      // hits and strips of the next crossing
      if (phase == 2) begin
        next = crossing + 1;
        hit        = hit_table.exists(next) ? hit_table[next] : '0;
        strip_lane = strip_table.exists(next) ? strip_table[next] : '1;
        if (wait_table.exists(next)) begin
          int queued = 0;
          foreach (packets[i])
            if (packets[i].crossing < next)
              queued++;
          if (packets_done < queued)
            mismatch($sformatf("crossing %0d: %0d of %0d queued ring packets returned before the W line",
                               next, packets_done, queued));
        end
      end

      // The pulse ends within the low half of the cycle, so no clk edge
      // samples rst_n low
      if (reset_pulse_table.exists(cycle)) begin
        rst_n        = 1'b0;
        reset_pulsed = 1'b1;
        #((period_ps / 4) * 1ps);
        rst_n = power_on_n && cycle >= core_reset_end;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------------

  function automatic string packet_name(packet_t packet);
    string access = $sformatf("hop %0d address 0x%02x", packet.hop, packet.address);
    access = packet.write ? {"write ", access} : {"read ", access};
    if (packet.line > 0)
      return $sformatf("ring %s (stimulus line %0d)", access, packet.line);
    return $sformatf("QUARTER_ID read, hop %0d", packet.hop);
  endfunction

  function automatic void check_return(packet_t packet, logic [7:0] words [4], int crossing);
    bit         taken  = (packet.hop <= 4);
    logic [7:0] header = {1'b1, packet.write, taken, taken ? 3'd0 : 3'(packet.hop - 5), 2'b00};
    string      name   = packet_name(packet);
    if (packet.no_return) begin
      mismatch($sformatf("crossing %0d: %s returned (%02x %02x %02x %02x), expected none",
                         crossing, name, words[0], words[1], words[2], words[3]));
      return;
    end
    if (words[0] !== header)
      mismatch($sformatf("crossing %0d: %s header expected 0x%02x, seen 0x%02x",
                         crossing, name, header, words[0]));
    if (words[1] !== 8'(packet.address))
      mismatch($sformatf("crossing %0d: %s address expected 0x%02x, seen 0x%02x",
                         crossing, name, 8'(packet.address), words[1]));
    if (!packet.data_free && !(packet.status_either && !packet.write) && words[2] !== 8'(packet.data)) begin
      mismatch($sformatf("crossing %0d: %s data expected 0x%02x, seen 0x%02x",
                         crossing, name, 8'(packet.data), words[2]));
      if (packet.line == 0 && words[2][3:0] !== 4'(slots))
        $display("ERROR design has CENTROID_SLOTS = %0d, case was made for %0d",
                 words[2][3:0], slots);
    end
    if (!packet.status_free && words[3] !== 8'(packet.status))
      mismatch($sformatf("crossing %0d: %s status expected 0x%02x, seen 0x%02x",
                         crossing, name, 8'(packet.status), words[3]));

    // A read's data word is free with status 0x02
    if (packet.status_either) begin
      if (words[3] !== 8'h01 && words[3] !== 8'h02)
        mismatch($sformatf("crossing %0d: %s status expected 0x01 or 0x02, seen 0x%02x",
                           crossing, name, words[3]));
      else if (words[3] === 8'h01 && !packet.write && !packet.data_free && words[2] !== 8'(packet.data))
        mismatch($sformatf("crossing %0d: %s data expected 0x%02x with status 0x01, seen 0x%02x",
                           crossing, name, 8'(packet.data), words[2]));
    end
  endfunction

  // A packet that a ring reset is meant to drop stays outstanding for its
  // full wait, counted from its header, whether or not the reset comes.
  task automatic run_ring_master();
    int         reset_index    = 0;
    int         reset_end      = 0;
    int         next_packet    = 0;
    int         send_index     = -1;
    bit         outstanding    = 1'b0;
    int         age            = 0;
    int         received_count = 0;
    packet_t    packet;
    logic [7:0] sent [4];
    logic [7:0] received [4];

    forever begin
      int         ring_crossing;
      logic [7:0] word;
      @(negedge ring_clk);
      ring_crossing = crossing_at(RING_OFFSET_PS + longint'(ring_cycle) * ring_period_ps);
      word = ring_out;
      if (!power_on_done)
        continue;
      if (outstanding)
        age++;

      // ring resets
      while (reset_index < ring_resets.size() && ring_resets[reset_index].crossing <= ring_crossing) begin
        if (ring_cycle + ring_resets[reset_index].length > reset_end)
          reset_end = ring_cycle + ring_resets[reset_index].length;
        reset_index++;
        received_count = 0;
        send_index     = -1;
        if (outstanding && !packet.no_return) begin
          mismatch($sformatf("crossing %0d: %s lost to a ring reset before it returned",
                             ring_crossing, packet_name(packet)));
          outstanding = 1'b0;
          packets_done++;
        end
      end
      ring_reset_release = (ring_cycle >= reset_end);

      // returned words
      if (!ring_reset_release) begin
        received_count = 0;
      end else if (received_count > 0) begin
        received[received_count] = word;
        received_count++;
        if (received_count == 4) begin
          received_count = 0;
          if (outstanding) begin
            check_return(packet, received, ring_crossing);
            outstanding = 1'b0;
            packets_done++;
          end else begin
            mismatch($sformatf("crossing %0d: unexpected ring packet %02x %02x %02x %02x",
                               ring_crossing, received[0], received[1], received[2], received[3]));
          end
        end
      end else if (word[7] === 1'b1) begin
        received[0] = word;
        received_count = 1;
      end else if (word !== 8'h00) begin
        mismatch($sformatf("crossing %0d: ring_out carries 0x%02x outside a packet",
                           ring_crossing, word));
      end

      // time-outs
      if (outstanding && send_index < 0 && received_count == 0) begin
        if (packet.no_return && age >= NO_RETURN_WAIT) begin
          outstanding = 1'b0;
          packets_done++;
        end else if (!packet.no_return && age >= RING_TIMEOUT) begin
          mismatch($sformatf("crossing %0d: %s did not return within %0d ring cycles",
                             ring_crossing, packet_name(packet), RING_TIMEOUT));
          outstanding = 1'b0;
          packets_done++;
        end
      end

      // words sent
      if (!ring_reset_release) begin
        ring_in = 8'h00;
      end else if (send_index >= 0) begin
        ring_in = sent[send_index];
        send_index = (send_index == 3) ? -1 : send_index + 1;
      end else if (!outstanding && next_packet < packets.size() &&
                   packets[next_packet].crossing <= ring_crossing) begin
        packet = packets[next_packet];
        next_packet++;
        sent[0] = {1'b1, packet.write, 1'b0, 3'(packet.hop), 2'b00};
        sent[1] = 8'(packet.address);
        sent[2] = packet.write ? 8'(packet.data) : 8'h00;
        sent[3] = 8'h00;
        ring_in = sent[0];
        send_index  = 1;
        outstanding = 1'b1;
        age         = 0;
      end else begin
        ring_in = 8'h00;
      end
    end
  endtask

  // A ring reset clears ring_out at once, so it is sampled shortly after
  // the reset falls and then at every ring_clk edge until it rises.
  task automatic check_ring_reset();
    forever begin
      @(negedge ring_rst_n);
      #(RING_RESET_WAIT_PS * 1ps);
      while (power_on_done && !ring_rst_n) begin
        if (ring_out !== 8'h00) begin
          mismatch($sformatf("crossing %0d: ring_out carries 0x%02x during a ring reset",
                             crossing_of(cycle), ring_out));
          break;
        end
        @(posedge ring_clk or posedge ring_rst_n);
        #(RING_RESET_WAIT_PS * 1ps);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------

  task automatic compare_frame(int start, logic [15:0] words [], int crossing);
    int    index   = frames_seen;
    int    wrong   = 0;
    bit    correct = 1'b1;
    string details [$];
    frames_seen++;
    if (index >= frame_start.size()) begin
      mismatch($sformatf("crossing %0d: frame %0d starting in crossing %0d is not expected (header 0x%04x)",
                         crossing, index, start, words[0]));
      return;
    end
    if (frame_start[index] >= 0 &&
        frame_start[index] + (frame_start_held[index] ? 0 : broadcast_extra) != start) begin
      mismatch($sformatf("frame %0d: start crossing expected %0d, seen %0d",
                         index, frame_start[index] + (frame_start_held[index] ? 0 : broadcast_extra), start));
      correct = 1'b0;
    end
    for (int i = 0; i < frame_words; i++) begin
      int position = index * frame_words + i;
      if (!frame_word_free[position] && words[i] !== frame_word[position]) begin
        if (wrong < 3)
          details.push_back($sformatf("  word %0d (crossing %0d): expected 0x%04x, seen 0x%04x",
                                      i, start + i, frame_word[position], words[i]));
        wrong++;
      end
    end
    if (wrong > 0) begin
      mismatch($sformatf("frame %0d from crossing %0d: %0d of %0d words differ",
                         index, start, wrong, frame_words));
      if (mismatches <= PRINT_LIMIT)
        foreach (details[i])
          $display("%s", details[i]);
      correct = 1'b0;
    end
    if (correct)
      frames_correct++;
  endtask

  // Outputs are sampled a quarter period after each rising edge, before the
  // inputs move at the falling edge.
  task automatic check_outputs();
    longint      quarter_ps   = period_ps / 4;
    logic [15:0] words [];
    int          frame_length = 0;
    int          start        = 0;
    logic [15:0] lane_word    = '0;
    bit          lane_upset   = 1'b0;
    bit          word_free    = 1'b0;
    bit          reset_seen   = 1'b0;
    int          stub_failed  = -1;

    words = new[frame_words];
    forever begin
      int crossing, phase, source;
      @(posedge clk);
      #(quarter_ps * 1ps);
      crossing = crossing_of(cycle);
      phase    = phase_of(cycle);
      if (cycle <= RELEASE_CYCLE)
        continue;

      // stub lanes
      source = crossing - stub_delay;
      if (stub_table.exists(source)) begin
        if (stub_lane !== stub_table[source] && stub_failed != crossing) begin
          mismatch($sformatf("crossing %0d stub_lane (stubs of crossing %0d, phase %0d): expected %016x, seen %016x",
                             crossing, source, phase, stub_table[source], stub_lane));
          stub_failed = crossing;
        end
        if (phase == 2)
          stubs_checked++;
      end

      // stub latency
      if (latency_crossing >= 0 && latency_cycles < 0 && cycle > 3 * latency_crossing &&
          cycle <= 3 * latency_crossing + LATENCY_LIMIT && stub_lane === stub_table[latency_crossing])
        latency_cycles = cycle - 3 * latency_crossing;

      // L1 frames, one word a crossing
      if (!rst_n || reset_pulsed)
        reset_seen = 1'b1;
      reset_pulsed = 1'b0;
      if (phase != 0) begin
        if (!lane_upset && !reset_seen && !word_free && l1_lane !== lane_word) begin
          mismatch($sformatf("crossing %0d: l1_lane moved from 0x%04x to 0x%04x in phase %0d",
                             crossing, lane_word, l1_lane, phase));
          lane_upset = 1'b1;
        end
        continue;
      end
      lane_word  = l1_lane;
      lane_upset = 1'b0;
      word_free  = l1_free_table.exists(crossing);
      if (reset_seen) begin
        if (frame_length > 0)
          $display("NOTE frame %0d from crossing %0d cut by a core reset after %0d words",
                   frames_seen, start, frame_length);
        frame_length = 0;
        reset_seen   = !rst_n;
        continue;
      end
      if (frame_length > 0) begin
        // A frame word that the case leaves free may also be loaded late
        if (frames_seen < frame_start.size() &&
            frame_word_free[frames_seen * frame_words + frame_length])
          word_free = 1'b1;
        words[frame_length] = lane_word;
        frame_length++;
        if (frame_length == frame_words) begin
          compare_frame(start, words, crossing);
          frame_length = 0;
        end
      end else if (word_free) begin
        // Outside a frame a free crossing can still show the last word
        // sent, so it neither starts a frame nor must be idle
      end else if (lane_word[15:12] === 4'hA) begin
        start        = crossing;
        words[0]     = lane_word;
        frame_length = 1;
      end else if (lane_word !== 16'h0000) begin
        mismatch($sformatf("crossing %0d: l1_lane carries 0x%04x outside a frame",
                           crossing, lane_word));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin : run
    longint limit_ps;
    int     last_stub;

    $assertoff;

    // settings and case files
    if (!$value$plusargs("case=%s", case_name))
      abort("no +case=NAME given");
    void'($value$plusargs("cases=%s", case_folder));
    stimulus_path = {case_folder, "/", case_name, ".stim"};
    expected_path = {case_folder, "/", case_name, ".exp"};
    load_stimulus(stimulus_path);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));

    // Either reserve register moves the stub lane register one crossing on,
    // and the broadcast register also every frame
    void'($value$plusargs("broadcast_extra=%d", broadcast_extra));
    void'($value$plusargs("return_extra=%d", return_extra));
    if (broadcast_extra < 0 || broadcast_extra > 1 || return_extra < 0 || return_extra > 1)
      abort("+broadcast_extra and +return_extra take 0 or 1");
    if (broadcast_extra != 0 || return_extra != 0)
      stub_delay = STUB_DELAY + 1;
    if (slots < 6 || slots > 12)
      abort($sformatf("%s: slots %0d out of range", stimulus_path, slots));
    if (end_crossing < 0)
      abort($sformatf("%s: no end line", stimulus_path));
    list_words  = (10 * slots + 5 + 15) / 16;
    frame_words = 6 + 4 * list_words;
    load_expected(expected_path);
    if (quarter_reset_offset != 0) begin
`ifdef QUARTER_RESET_OFFSET
      fork
        force_quarter_resets();
      join_none
`else
      abort($sformatf("%s: quarter_reset_offset needs a bench built with QUARTER_RESET_OFFSET defined",
                      stimulus_path));
`endif
    end
    latency_crossing = latency_figure ? latency_candidate() : -1;

    // timing
    period_ps      = longint'(period_ns * 1000.0);
    ring_period_ps = longint'(ring_period_ns * 1000.0);
    if (period_ps < 4 || ring_period_ps < 4)
      abort("clock period too short");
    assert_cycle = RELEASE_CYCLE - 8 - int'((3 * ring_period_ps) / period_ps);
    first_cycle  = 2 * assert_cycle - RELEASE_CYCLE;
    cycle        = first_cycle - 1;
    edge0_ps     = (period_ps - period_ps / 2) - longint'(first_cycle) * period_ps;
    last_stub    = -1;
    foreach (stub_table[crossing])
      last_stub = crossing;
    drain_end = end_crossing + DERANDOMIZER_FRAMES * frame_words + 12;
    if (last_stub + stub_delay + 1 > drain_end)
      drain_end = last_stub + stub_delay + 1;
    limit_ps = edge0_ps + longint'(3 * (drain_end + 8)) * period_ps +
               longint'((packets.size() + 4) * (RING_TIMEOUT + 8)) * ring_period_ps;
    $display("CASE %s: S = %0d, F = %0d, %0d crossings, %0d ring packets, ring period %0.1f ns",
             case_name, slots, frame_words, end_crossing, packets.size(), ring_period_ps / 1000.0);
    if (stub_delay != STUB_DELAY)
      $display("CASE %s: reserve registers, broadcast %0d, return %0d", case_name,
               broadcast_extra, return_extra);
    if (quarter_reset_offset < 0)
      $display("CASE %s: quarters' core reset ends one cycle before the top's", case_name);
    if (quarter_reset_offset > 0)
      $display("CASE %s: quarters' core reset ends one cycle after the top's", case_name);

    fork
      drive_clock();
      drive_ring_clock();
      watchdog(limit_ps);
      drive_core_side();
      run_ring_master();
      check_ring_reset();
      check_outputs();
    join_none

    // stimulus window and drain
    while (crossing_of(cycle) < drain_end)
      @(negedge clk);
    while (packets_done < packets.size())
      @(negedge ring_clk);

    // quarter identity and slot count
    for (int hop = 1; hop <= 4; hop++) begin
      packet_t packet;
      packet.crossing      = crossing_of(cycle);
      packet.write         = 1'b0;
      packet.hop           = hop;
      packet.address       = 'h60;
      packet.data          = (4 - hop) * 64 + slots;
      packet.data_free     = 1'b0;
      packet.status        = 'h01;
      packet.status_free   = 1'b0;
      packet.status_either = 1'b0;
      packet.no_return     = 1'b0;
      packet.line          = 0;
      packets.push_back(packet);
    end
    while (packets_done < packets.size())
      @(negedge ring_clk);

    // summary
    if (frames_seen != frame_total)
      mismatch($sformatf("%0d frames seen, %0d expected", frames_seen, frame_total));
    if (stubs_checked != stub_table.size())
      mismatch($sformatf("%0d of %0d stub lines checked", stubs_checked, stub_table.size()));
    if (latency_figure && latency_cycles < 0)
      mismatch("stub latency not measured, no non-empty stub word seen");
    completed = 1'b1;
    $finish;
  end

  // The verdict is printed last, after every process has finished its time
  // step.
  final begin
`ifdef REPLY_WINDOW_CHECK
    $display("REPLY WINDOW %0d windows checked in the ring nodes", reply_windows);
`endif
    if (completed) begin
      $display("RESULT %s: %0d stub crossings, %0d frames (%0d correct), %0d ring packets, %0d mismatches",
               case_name, stubs_checked, frames_seen, frames_correct, packets_done, mismatches);
      if (rate_figure)
        $display("FIGURE l1_rate_khz %0.1f", frames_correct * 40000.0 / (end_crossing > 0 ? end_crossing : 1));
      if (latency_figure && latency_cycles >= 0)
        $display("FIGURE stub_latency_cycles %0d", latency_cycles);
    end
    if (completed && !aborted && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

endmodule

`ifdef REPLY_WINDOW_CHECK

// ----------------------------------------------------------------------
// Reply window check
// ----------------------------------------------------------------------

// The sign-off's bench must not reach inside the design, so the check is
// built only with REPLY_WINDOW_CHECK defined. It is bound into every RTL
// ring node, and a node inside a gate-level netlist is left out. The window
// opens at the ring_clk edge that synchronizes acknowledge while the node
// waits in ACCESS with request high, and closes at the next edge, which
// takes the reply.
module reply_window_check (
  input logic       ring_clk,
  input logic       waiting,
  input logic [7:0] read_data,
  input logic [7:0] status
);

  bit moved = 1'b0;

  always @(posedge waiting)
    moved = 1'b0;

  always @(read_data or status)
    if (waiting)
      moved = 1'b1;

  always @(posedge ring_clk)
    if (waiting) begin
      correlator_tb.reply_windows++;
      if (moved)
        correlator_tb.mismatch($sformatf("crossing %0d: %m: reply registers moved inside the reply window, taken as status 0x%02x, read data 0x%02x",
                                         correlator_tb.crossing_of(correlator_tb.cycle), status, read_data));
    end

endmodule

bind ring_node reply_window_check u_reply_window_check (
  .ring_clk  (ring_clk),
  .waiting   (state == ACCESS && request && acknowledge_seen),
  .read_data (read_data),
  .status    (status)
);

`endif
