`timescale 1ns/1ps

module hagen_che_tb;

  // RECORD TYPES
  typedef struct packed {
    int          cycle;
    int          symbol;
    bit [12:0]   carrier;
    bit          branch;
    bit [11:0]   h_i;
    bit [11:0]   h_q;
    bit [9:0]    slope_i;
    bit [9:0]    slope_q;
    bit          fit_order;
    bit          ici_order;
    bit [2:0]    doppler_class;
    int          latency_line;   // stim line of the completing column, or -1
  } estimate_t;

  typedef enum bit [3:0] {
    EVENT_WRITE,
    EVENT_WRITE_NOWAIT,
    EVENT_WRITE_DROPPED,
    EVENT_READ,
    EVENT_READ_OK,
    EVENT_CORE_RESET,
    EVENT_RING_RESET,
    EVENT_RING_EARLY,
    EVENT_WAIT_RING
  } event_kind_t;

  typedef struct packed {
    int          cycle;
    event_kind_t kind;
    bit [15:0]   address;
    bit [31:0]   data;
    bit [31:0]   mask;
    int          line;
  } event_t;

  typedef enum bit [3:0] {
    FRAME_CONFIG,        // write that must be accepted, then wait for WRITE_PENDING low
    FRAME_WRITE,         // write, then wait for WRITE_PENDING low
    FRAME_WRITE_NOWAIT,
    FRAME_READ_CHECK,    // masked compare and done
    FRAME_READ_OK,       // done set and error clear
    FRAME_POLL_PENDING,
    FRAME_POLL_CORE,
    FRAME_EARLY,         // sent right after a ring reset release, must not come back
    FRAME_FOREIGN,       // not for this node, passes through
    FRAME_REFUSED,       // write that must come back done with the error bit
    FRAME_PROBE          // write whose error bit is kept in last_error
  } frame_kind_t;

  typedef struct packed {
    frame_kind_t kind;
    bit [7:0]    head;       // byte 0
    bit          read;
    bit [15:0]   address;
    bit [31:0]   data;
    bit [31:0]   mask;
    int          line;       // events line, or -1
  } frame_t;

  // CLOCKS AND RESETS
  real  core_period_ns = 10.937;
  real  ring_period_ns = 37.037;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 10.937;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock starts at an odd offset, so the crossings see the clocks in every phase.
  initial begin
    #(4.321);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  // DUT
  logic        in_valid = 1'b0;
  logic        in_symbol_start = 1'b0;
  logic        in_branch = 1'b0;
  logic [12:0] in_carrier = '0;
  logic [15:0] in_mode = '0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  logic        est_valid;
  logic [11:0] est_h_i;
  logic [11:0] est_h_q;
  logic [9:0]  est_slope_i;
  logic [9:0]  est_slope_q;
  logic [12:0] est_carrier;
  logic        est_branch;
  logic        est_fit_order;
  logic        est_ici_order;
  logic [2:0]  est_doppler_class;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  hagen_che dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .in_valid          (in_valid),
    .in_i              (in_i),
    .in_q              (in_q),
    .in_branch         (in_branch),
    .in_carrier        (in_carrier),
    .in_symbol_start   (in_symbol_start),
    .in_mode           (in_mode),
    .est_valid         (est_valid),
    .est_h_i           (est_h_i),
    .est_h_q           (est_h_q),
    .est_slope_i       (est_slope_i),
    .est_slope_q       (est_slope_q),
    .est_carrier       (est_carrier),
    .est_branch        (est_branch),
    .est_fit_order     (est_fit_order),
    .est_ici_order     (est_ici_order),
    .est_doppler_class (est_doppler_class),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // MISMATCH LOG
  localparam int SHOWN_MISMATCHES = 12;

  int mismatches = 0;
  int notes = 0;

  task automatic mismatch(string text);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES) begin
      $display("MISMATCH at %0.1f ns: %s", $realtime, text);
    end
  endtask

  task automatic note(string text);
    notes++;
    if (notes <= SHOWN_MISMATCHES) begin
      $display("NOTE at %0.1f ns: %s", $realtime, text);
    end
  endtask

  task automatic give_up(string text);
    $display("ERROR %s", text);
    $display("BENCH FAIL");
    $finish;
    #1;
  endtask

  // CASE FILES
  string     test_name = "";
  string     cases_root = "";
  string     case_folder = "";
  bit [47:0] config_writes[$];     // {address, data}
  bit [55:0] stimulus[$];          // {valid, start, branch, carrier, mode, i, q}
  event_t    events[$];
  estimate_t estimates[$];
  int        symbol_first_line[int];
  int        symbol_expected[int];
  int        symbol_top_carrier[int];
  int        last_event_cycle = -1;

  // Pattern characters: 'h' one hex digit, 'd' a decimal number with an optional minus sign, anything else itself.
  function automatic bit line_matches(string text, string pattern);
    int position;
    int digits;
    byte character;
    position = 0;
    for (int index = 0; index < pattern.len(); index++) begin
      character = pattern.getc(index);
      if (character == "h") begin
        if (position >= text.len()) return 0;
        if (!is_hex(text.getc(position))) return 0;
        position++;
      end else if (character == "d") begin
        if (position < text.len() && text.getc(position) == "-") position++;
        digits = 0;
        while (position < text.len() && text.getc(position) >= "0" && text.getc(position) <= "9") begin
          position++;
          digits++;
        end
        if (digits == 0) return 0;
      end else begin
        if (position >= text.len()) return 0;
        if (text.getc(position) != character) return 0;
        position++;
      end
    end
    return position == text.len();
  endfunction

  function automatic bit is_hex(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  function automatic string trimmed(string text);
    int length;
    length = text.len();
    while (length > 0 && (text.getc(length - 1) == "\n" || text.getc(length - 1) == "\r")) length--;
    return text.substr(0, length - 1);
  endfunction

  task automatic open_case_file(string name, bit required, output int handle);
    handle = $fopen({case_folder, "/", name}, "r");
    if (handle == 0 && required) begin
      give_up($sformatf("cannot open %s/%s", case_folder, name));
    end
  endtask

  task automatic bad_line(string name, int number, string text);
    give_up($sformatf("%s line %0d does not parse: '%s'", name, number, text));
  endtask

  task automatic load_config();
    int handle;
    int number;
    string text;
    bit [31:0] address;
    bit [31:0] data;
    open_case_file("config.txt", 1, handle);
    number = 0;
    while ($fgets(text, handle) > 0) begin
      number++;
      text = trimmed(text);
      if (!line_matches(text, "hhhh hhhhhhhh")) bad_line("config.txt", number, text);
      void'($sscanf(text, "%h %h", address, data));
      config_writes.push_back({address[15:0], data});
    end
    $fclose(handle);
  endtask

  task automatic load_stimulus();
    int handle;
    int number;
    string text;
    bit [31:0] field[7];
    open_case_file("stim.txt", 1, handle);
    number = 0;
    while ($fgets(text, handle) > 0) begin
      number++;
      text = trimmed(text);
      if (!line_matches(text, "h h h hhhh hhhh hhh hhh")) bad_line("stim.txt", number, text);
      void'($sscanf(text, "%h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5],
                    field[6]));
      if (field[0] > 1 || field[1] > 1 || field[2] > 1 || field[3] > 32'h1fff) bad_line("stim.txt", number, text);
      stimulus.push_back({field[0][0], field[1][0], field[2][0], field[3][12:0], field[4][15:0], field[5][11:0],
                          field[6][11:0]});
    end
    $fclose(handle);
  endtask

  task automatic load_events();
    int handle;
    int number;
    string text;
    event_t entry;
    int cycle;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;
    open_case_file("events.txt", 1, handle);
    number = 0;
    while ($fgets(text, handle) > 0) begin
      number++;
      text = trimmed(text);
      entry = '0;
      entry.line = number;
      if (line_matches(text, "d W hhhh hhhhhhhh")) begin
        void'($sscanf(text, "%d W %h %h", cycle, first, second));
        entry.kind = EVENT_WRITE;
      end else if (line_matches(text, "d WN hhhh hhhhhhhh")) begin
        void'($sscanf(text, "%d WN %h %h", cycle, first, second));
        entry.kind = EVENT_WRITE_NOWAIT;
      end else if (line_matches(text, "d WE hhhh hhhhhhhh")) begin
        void'($sscanf(text, "%d WE %h %h", cycle, first, second));
        entry.kind = EVENT_WRITE_DROPPED;
      end else if (line_matches(text, "d R hhhh hhhhhhhh hhhhhhhh")) begin
        void'($sscanf(text, "%d R %h %h %h", cycle, first, second, third));
        entry.kind = EVENT_READ;
        entry.mask = third;
      end else if (line_matches(text, "d RE hhhh")) begin
        void'($sscanf(text, "%d RE %h", cycle, first));
        entry.kind = EVENT_READ_OK;
      end else if (line_matches(text, "d CR d")) begin
        void'($sscanf(text, "%d CR %d", cycle, second));
        entry.kind = EVENT_CORE_RESET;
        if (second > 1) bad_line("events.txt", number, text);
      end else if (line_matches(text, "d RR d")) begin
        void'($sscanf(text, "%d RR %d", cycle, second));
        entry.kind = EVENT_RING_RESET;
        if (second > 1) bad_line("events.txt", number, text);
      end else if (line_matches(text, "d RX")) begin
        void'($sscanf(text, "%d", cycle));
        entry.kind = EVENT_RING_EARLY;
      end else if (line_matches(text, "d WAITRING")) begin
        void'($sscanf(text, "%d", cycle));
        entry.kind = EVENT_WAIT_RING;
      end else begin
        bad_line("events.txt", number, text);
      end
      if (cycle < 0 || cycle < last_event_cycle) bad_line("events.txt", number, text);
      entry.cycle = cycle;
      entry.address = first[15:0];
      entry.data = second;
      events.push_back(entry);
      last_event_cycle = cycle;
    end
    $fclose(handle);
  endtask

  // A slope comes as its 10-bit value or sign-extended to the 12 bits of its field.
  function automatic bit slope_field(bit [31:0] value);
    return value <= 32'h3ff || (value >= 32'he00 && value <= 32'hfff);
  endfunction

  task automatic load_estimates();
    int handle;
    int number;
    string text;
    estimate_t entry;
    bit [31:0] field[9];
    int when;
    int symbol;
    int latency_line;
    int previous_cycle;
    open_case_file("expect.txt", 1, handle);
    number = 0;
    previous_cycle = -1;
    while ($fgets(text, handle) > 0) begin
      number++;
      text = trimmed(text);
      if (!line_matches(text, "d d hhhh h hhh hhh hhh hhh h h h d")) bad_line("expect.txt", number, text);
      void'($sscanf(text, "%d %d %h %h %h %h %h %h %h %h %h %d", when, symbol, field[0], field[1], field[2], field[3],
                    field[4], field[5], field[6], field[7], field[8], latency_line));
      entry.cycle = when;
      entry.symbol = symbol;
      entry.latency_line = latency_line;
      if (field[0] > 32'h1fff || field[1] > 1 || !slope_field(field[4]) || !slope_field(field[5]) || field[6] > 1
          || field[7] > 1 || field[8] > 7 || entry.cycle <= previous_cycle || entry.symbol < 0
          || entry.latency_line < -1) begin
        bad_line("expect.txt", number, text);
      end
      entry.carrier = field[0][12:0];
      entry.branch = field[1][0];
      entry.h_i = field[2][11:0];
      entry.h_q = field[3][11:0];
      entry.slope_i = field[4][9:0];
      entry.slope_q = field[5][9:0];
      entry.fit_order = field[6][0];
      entry.ici_order = field[7][0];
      entry.doppler_class = field[8][2:0];
      estimates.push_back(entry);
      previous_cycle = entry.cycle;
      if (!symbol_expected.exists(entry.symbol)) begin
        symbol_expected[entry.symbol] = 0;
        symbol_top_carrier[entry.symbol] = 0;
      end
      symbol_expected[entry.symbol]++;
      if (entry.carrier > symbol_top_carrier[entry.symbol]) symbol_top_carrier[entry.symbol] = entry.carrier;
    end
    $fclose(handle);
  endtask

  task automatic load_figures();
    int handle;
    int number;
    string text;
    int symbol;
    int cycle;
    open_case_file("figures.txt", test_name == "workload", handle);
    if (handle == 0) return;
    number = 0;
    while ($fgets(text, handle) > 0) begin
      number++;
      text = trimmed(text);
      if (!line_matches(text, "symbol_first_cycle d d")) bad_line("figures.txt", number, text);
      void'($sscanf(text, "symbol_first_cycle %d %d", symbol, cycle));
      if (symbol < 0 || cycle < 0) bad_line("figures.txt", number, text);
      symbol_first_line[symbol] = cycle;
    end
    $fclose(handle);
  endtask

  // RING HOST
  // The host sends one frame at a time, waits for it to come back, and starts the next after one idle cycle.
  // A poll frame takes about 40 core cycles, so CORE_POLLS allows about twelve times the core's start bound.
  localparam int PENDING_POLLS = 4000;
  localparam int CORE_POLLS    = 300;

  frame_t    ring_queue[$];
  bit        host_busy = 1'b0;
  bit        ring_reset_request = 1'b0;
  bit        ring_reset_value = 1'b0;
  bit        early_armed = 1'b0;
  int        host_high_edges = 0;
  int        host_state = 0;          // 0 idle, 1 sending, 2 waiting for the return
  int        host_position = 0;
  int        host_wait = 0;
  int        poll_count = 0;
  int        frames_sent = 0;
  frame_t    host_frame;
  bit [7:0]  host_bytes[8];
  bit [7:0]  returned_bytes[8];
  bit [7:0]  returned_mask = '0;
  bit        frame_cut = 1'b0;
  bit        frame_in_core_reset = 1'b0;  // core_rst_n low from the first byte to the return
  bit        last_error = 1'b0;
  frame_kind_t last_kind = FRAME_READ_OK;
  bit        finished_this_edge = 1'b0;

  function automatic bit ring_idle();
    return ring_queue.size() == 0 && !host_busy;
  endfunction

  function automatic bit core_bound(bit [15:0] address);
    return address == 16'h0002 || (address >= 16'h0010 && address <= 16'h0015)
        || (address >= 16'h0100 && address <= 16'h022f);
  endfunction

  function automatic frame_t make_frame(frame_kind_t kind, bit read, bit [15:0] address, bit [31:0] data,
                                        bit [31:0] mask, int line);
    frame_t frame;
    frame.kind = kind;
    frame.head = 8'h00;
    frame.read = read;
    frame.address = address;
    frame.data = data;
    frame.mask = mask;
    frame.line = line;
    return frame;
  endfunction

  function automatic string frame_name(frame_t frame);
    string text;
    if (frame.read) text = $sformatf("read %04h", frame.address);
    else text = $sformatf("write %04h", frame.address);
    if (frame.line >= 0) text = {text, $sformatf(" (events line %0d)", frame.line)};
    return text;
  endfunction

  task automatic start_frame(frame_t frame);
    // The model expects a write from the events to be dropped only when it follows a no-wait write after
    // exactly one idle cycle, while that write is surely still held.
    if (frame.kind == FRAME_REFUSED && frame.line >= 0
        && !(finished_this_edge && last_kind == FRAME_WRITE_NOWAIT)) begin
      mismatch($sformatf("%s did not follow a no-wait write after one idle cycle", frame_name(frame)));
    end
    host_frame = frame;
    host_bytes[0] = frame.head;
    host_bytes[1] = {7'd0, frame.read};
    host_bytes[2] = frame.address[15:8];
    host_bytes[3] = frame.address[7:0];
    host_bytes[4] = frame.read ? 8'h00 : frame.data[31:24];
    host_bytes[5] = frame.read ? 8'h00 : frame.data[23:16];
    host_bytes[6] = frame.read ? 8'h00 : frame.data[15:8];
    host_bytes[7] = frame.read ? 8'h00 : frame.data[7:0];
    returned_mask = '0;
    frame_cut = 1'b0;
    frame_in_core_reset = !core_rst_n;
    host_busy = 1'b1;
    host_state = 1;
    host_position = 1;
    frames_sent++;
    ring_in_valid <= 1'b1;
    ring_in_data <= host_bytes[0];
  endtask

  task automatic finish_frame();
    bit [31:0] value;
    bit        done;
    bit        error;
    bit        complete;
    complete = returned_mask == 8'hff;
    value = {returned_bytes[4], returned_bytes[5], returned_bytes[6], returned_bytes[7]};
    error = returned_bytes[1][7];
    done = returned_bytes[1][6];
    if (!complete && host_frame.kind != FRAME_EARLY && host_frame.kind != FRAME_FOREIGN) begin
      if (frame_cut) begin
        note($sformatf("%s cut by a ring reset, not checked", frame_name(host_frame)));
      end else begin
        mismatch($sformatf("%s did not come back (bytes seen %b)", frame_name(host_frame), returned_mask));
      end
    end else begin
      // Every read must come back done and without error. A core-bound write sent while core_rst_n is low must be
      // rejected, since the ring node sees that reset at the next ring_clk edge, before byte 1.
      case (host_frame.kind)
        FRAME_CONFIG: begin
          if (error || !done) begin
            mismatch($sformatf("config %s returned done %b error %b", frame_name(host_frame), done, error));
          end
          if (core_bound(host_frame.address)) begin
            ring_queue.push_front(make_frame(FRAME_POLL_PENDING, 1, 16'h0001, 0, 0, -1));
          end
        end
        FRAME_REFUSED: begin
          if (!done || !error) begin
            mismatch($sformatf("%s returned done %b error %b, expected a refusal", frame_name(host_frame), done,
                               error));
          end
        end
        FRAME_WRITE, FRAME_WRITE_NOWAIT, FRAME_PROBE: begin
          last_error = error;
          if (host_frame.kind == FRAME_PROBE && !done) begin
            mismatch($sformatf("%s returned without done", frame_name(host_frame)));
          end
          if (frame_in_core_reset && core_bound(host_frame.address) && !error) begin
            mismatch($sformatf("%s was sent during a core reset and returned without error", frame_name(host_frame)));
          end
          if (host_frame.kind == FRAME_WRITE && core_bound(host_frame.address)) begin
            ring_queue.push_front(make_frame(FRAME_POLL_PENDING, 1, 16'h0001, 0, 0, host_frame.line));
          end
        end
        FRAME_READ_CHECK: begin
          if (!done || error || (value & host_frame.mask) != host_frame.data) begin
            mismatch($sformatf("%s returned %08h done %b error %b, expected %08h under mask %08h",
                               frame_name(host_frame), value, done, error, host_frame.data, host_frame.mask));
          end
        end
        FRAME_READ_OK: begin
          if (!done || error) mismatch($sformatf("%s returned done %b error %b", frame_name(host_frame), done, error));
        end
        FRAME_POLL_PENDING, FRAME_POLL_CORE: begin
          poll_count++;
          if (!done || error) mismatch($sformatf("STATUS poll returned %08h done %b error %b", value, done, error));
          if (poll_count > (host_frame.kind == FRAME_POLL_PENDING ? PENDING_POLLS : CORE_POLLS)) begin
            mismatch($sformatf("STATUS stays %08h after %0d polls", value, poll_count));
            poll_count = 0;
          end else if (host_frame.kind == FRAME_POLL_PENDING ? value[1] : value[0]) begin
            ring_queue.push_front(host_frame);
          end else begin
            poll_count = 0;
          end
        end
        default: begin
        end
      endcase
    end
    host_busy = 1'b0;
    host_state = 0;
    last_kind = host_frame.kind;
    finished_this_edge = 1'b1;
  endtask

  always @(posedge ring_clk) begin : ring_host
    bit released;
    released = 1'b0;
    finished_this_edge = 1'b0;

    // reset requests from the events
    if (ring_reset_request) begin
      ring_reset_request = 1'b0;
      ring_rst_n <= ring_reset_value;
      if (!ring_reset_value) begin
        host_high_edges = -1;
        if (host_state != 0) begin
          frame_cut = 1'b1;
          finish_frame();
        end
      end else begin
        host_high_edges = 0;
        released = 1'b1;
      end
    end else if (host_high_edges >= 0 && host_high_edges < 1000) begin
      host_high_edges++;
    end

    // frame in progress
    if (core_rst_n) frame_in_core_reset = 1'b0;
    if (host_state == 1) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= host_bytes[host_position];
      host_position++;
      if (host_position == 8) begin
        host_state = 2;
        host_wait = 0;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      if (host_state == 2) begin
        host_wait++;
        if (host_wait == 2) finish_frame();
      end
    end

    // next frame
    if (host_state == 0) begin
      if (released && early_armed) begin
        early_armed = 1'b0;
        start_frame(make_frame(FRAME_EARLY, 1, 16'h0000, 0, 0, -1));
      end else if (host_high_edges >= 3 && ring_queue.size() != 0) begin
        start_frame(ring_queue.pop_front());
      end
    end
  end

  // RING FORWARDING CHECK
  // Every byte the node takes must leave exactly one ring cycle later. Bytes are not taken while the reset or its
  // two-cycle release is active, nor for the rest of a frame whose first byte was not taken.
  bit       ring_checks_on = 1'b0;
  int       ring_high_cycles = 0;
  bit       previous_in_valid = 1'b0;
  bit       previous_taken = 1'b0;
  bit [7:0] previous_data = '0;
  int       previous_position = 0;
  bit       frame_taken = 1'b0;
  bit [7:0] frame_head = '0;
  bit       frame_read = 1'b0;

  always @(negedge ring_clk) begin : ring_check
    int       position;
    bit       taken;
    bit       addressed;
    bit [7:0] expected;

    ring_high_cycles = ring_rst_n ? ring_high_cycles + 1 : 0;
    if (ring_high_cycles > 1000) ring_high_cycles = 1000;

    // output of the byte taken last cycle
    if (ring_checks_on) begin
      if (previous_taken && ring_rst_n) begin
        if (ring_out_valid !== 1'b1) begin
          mismatch($sformatf("ring byte %0d (%02h) not forwarded one cycle later", previous_position, previous_data));
        end else begin
          addressed = frame_head == 8'h00;
          expected = previous_data;
          if (previous_position == 0) begin
            if (previous_data[7]) expected = previous_data;
            else if (previous_data[6:0] != 0) expected = previous_data - 8'd1;
            else expected = previous_data | 8'h80;
          end
          if (previous_position < 8) begin
            returned_bytes[previous_position] = ring_out_data;
            returned_mask[previous_position] = 1'b1;
          end
          if (addressed && previous_position == 1) begin
            if (ring_out_data[5:0] !== previous_data[5:0]) begin
              mismatch($sformatf("ring byte 1 returned %02h for request %02h", ring_out_data, previous_data));
            end
          end else if (!(addressed && frame_read && previous_position >= 4 && previous_position <= 7)) begin
            if (ring_out_data !== expected) begin
              mismatch($sformatf("ring byte %0d of a frame with head %02h returned %02h, expected %02h",
                                 previous_position, frame_head, ring_out_data, expected));
            end
          end
        end
      end else if (ring_out_valid !== 1'b0) begin
        mismatch($sformatf("ring_out_valid is %b with no byte taken one cycle earlier (ring_rst_n %b)", ring_out_valid,
                           ring_rst_n));
      end
    end

    // byte on ring_in in this cycle
    position = previous_in_valid ? previous_position + 1 : 0;
    if (ring_in_valid) begin
      if (position == 0) begin
        frame_taken = ring_high_cycles >= 3;
        frame_head = ring_in_data;
      end else begin
        frame_taken = frame_taken && ring_high_cycles >= 3;
      end
      if (position == 1) frame_read = ring_in_data[0];
    end
    taken = ring_in_valid && frame_taken;
    previous_in_valid = ring_in_valid;
    previous_taken = taken;
    previous_data = ring_in_data;
    previous_position = ring_in_valid ? position : 0;
  end

  // ESTIMATE CHECK
  bit        core_checks_on = 1'b0;
  bit        running = 1'b0;
  int        cycle = 0;                 // core cycles from cycle 0
  int        hold_start = 32'h7fffffff; // first cycle held by WAITRING
  int        next_estimate = 0;
  int        estimates_seen = 0;
  int        worst_latency = 0;
  int        line_cycle[];
  int        symbol_last_cycle[int];
  int        symbol_seen[int];

  function automatic string estimate_text(estimate_t entry);
    return $sformatf("carrier %04h branch %0d h %03h %03h slope %03h %03h fit %0d ici %0d class %0d", entry.carrier,
                     entry.branch, entry.h_i, entry.h_q, entry.slope_i, entry.slope_q, entry.fit_order,
                     entry.ici_order, entry.doppler_class);
  endfunction

  task automatic compare_estimate(estimate_t entry, int line);
    estimate_t seen;
    int latency;
    seen = entry;
    seen.carrier = est_carrier;
    seen.branch = est_branch;
    seen.h_i = est_h_i;
    seen.h_q = est_h_q;
    seen.slope_i = est_slope_i;
    seen.slope_q = est_slope_q;
    seen.fit_order = est_fit_order;
    seen.ici_order = est_ici_order;
    seen.doppler_class = est_doppler_class;
    if (seen != entry) begin
      mismatch($sformatf("expect.txt line %0d, cycle %0d, symbol %0d: expected %s, got %s", line, cycle, entry.symbol,
                         estimate_text(entry), estimate_text(seen)));
    end
    estimates_seen++;

    if (entry.latency_line >= 0) begin
      if (entry.latency_line >= line_cycle.size() || line_cycle[entry.latency_line] < 0) begin
        mismatch($sformatf("expect.txt line %0d names stim line %0d, which was not driven", line, entry.latency_line));
      end else begin
        latency = cycle - line_cycle[entry.latency_line];
        if (latency > worst_latency) worst_latency = latency;
        if (latency != 14) begin
          mismatch($sformatf("expect.txt line %0d: span starts %0d cycles after its completing column", line, latency));
        end
      end
    end

    if (!symbol_seen.exists(entry.symbol)) symbol_seen[entry.symbol] = 0;
    symbol_seen[entry.symbol]++;
    symbol_last_cycle[entry.symbol] = cycle;
  endtask

  always @(negedge core_clk) begin : estimate_check
    if (core_checks_on) begin
      if (!est_valid && {est_h_i, est_h_q, est_slope_i, est_slope_q, est_carrier, est_branch, est_fit_order,
                         est_ici_order, est_doppler_class} !== '0) begin
        mismatch($sformatf("cycle %0d: est_ outputs not zero while est_valid is low", cycle));
      end
      if (est_valid !== 1'b0 && est_valid !== 1'b1) mismatch($sformatf("cycle %0d: est_valid is %b", cycle, est_valid));

      if (!running) begin
        if (est_valid === 1'b1) mismatch("estimate before cycle 0");
      end else begin
        // exact cycles up to the first hold, then order only
        while (next_estimate < estimates.size() && estimates[next_estimate].cycle < hold_start
               && estimates[next_estimate].cycle < cycle) begin
          mismatch($sformatf("expect.txt line %0d: no estimate in cycle %0d (expected %s)", next_estimate + 1,
                             estimates[next_estimate].cycle, estimate_text(estimates[next_estimate])));
          next_estimate++;
        end
        if (next_estimate < estimates.size() && estimates[next_estimate].cycle < hold_start) begin
          if (estimates[next_estimate].cycle == cycle) begin
            if (est_valid === 1'b1) begin
              compare_estimate(estimates[next_estimate], next_estimate + 1);
            end else begin
              mismatch($sformatf("expect.txt line %0d: no estimate in cycle %0d (expected %s)", next_estimate + 1,
                                 cycle, estimate_text(estimates[next_estimate])));
            end
            next_estimate++;
          end else if (est_valid === 1'b1) begin
            mismatch($sformatf("cycle %0d: unexpected estimate carrier %04h branch %0d", cycle, est_carrier,
                               est_branch));
          end
        end else if (est_valid === 1'b1) begin
          if (next_estimate < estimates.size()) begin
            compare_estimate(estimates[next_estimate], next_estimate + 1);
            next_estimate++;
          end else begin
            mismatch($sformatf("cycle %0d: estimate after the last expected one, carrier %04h branch %0d", cycle,
                               est_carrier, est_branch));
          end
        end
      end
    end
  end

  // STIMULUS
  // Core inputs change shortly after the rising edge, which keeps the bench free of races with the design's flops.
  localparam real INPUT_DELAY_NS = 0.1;

  task automatic drive_line(bit [55:0] line);
    in_valid = line[55];
    in_symbol_start = line[54];
    in_branch = line[53];
    in_carrier = line[52:40];
    in_mode = line[39:24];
    in_i = line[23:12];
    in_q = line[11:0];
  endtask

  task automatic wait_ring();
    while (!ring_idle()) @(posedge core_clk);
  endtask

  task automatic request_ring_reset(bit value);
    ring_reset_value = value;
    ring_reset_request = 1'b1;
  endtask

  function automatic bit [31:0] register_mask(bit [15:0] address);
    case (address)
      16'h0010: return 32'h0000_03ff;
      16'h0011: return 32'h0000_0003;
      16'h0012: return 32'h0000_0077;
      16'h0013: return 32'hffff_ffff;
      16'h0014: return 32'h00ff_ffff;
      16'h0015: return 32'h0000_0001;
      default:  return 32'h0000_0000;
    endcase
  endfunction

  // Reads of the register map after the configuration, and frames for other nodes that must pass unexecuted.
  task automatic check_register_map();
    bit [31:0] image[int];
    bit [15:0] flipped;
    bit [31:0] expected;
    frame_t frame;
    image[16'h0010] = 32'h0000_0000;
    image[16'h0011] = 32'h0000_0000;
    image[16'h0012] = 32'h0000_0053;
    image[16'h0013] = 32'hc0e0_f0fa;
    image[16'h0014] = 32'h0040_80a0;
    image[16'h0015] = 32'h0000_0000;
    foreach (config_writes[index]) begin
      if (image.exists(config_writes[index][47:32])) begin
        image[config_writes[index][47:32]] = config_writes[index][31:0] & register_mask(config_writes[index][47:32]);
      end
    end

    frame = make_frame(FRAME_FOREIGN, 0, 16'h0010, image[16'h0010] ^ 32'h0000_02aa, 0, -1);
    frame.head = 8'h03;
    ring_queue.push_back(frame);
    frame = make_frame(FRAME_FOREIGN, 0, 16'h0011, image[16'h0011] ^ 32'h0000_0003, 0, -1);
    frame.head = 8'h80;
    ring_queue.push_back(frame);
    frame = make_frame(FRAME_FOREIGN, 1, 16'h0012, 0, 0, -1);
    frame.head = 8'h81;
    ring_queue.push_back(frame);

    // every address bit flipped: writes that decode to no register are ignored, reads return 0 there
    foreach (image[address]) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        flipped = address[15:0] ^ (16'd1 << bit_index);
        if (!core_bound(flipped)) begin
          ring_queue.push_back(make_frame(FRAME_WRITE, 0, flipped, ~image[address], 0, -1));
        end
      end
    end
    foreach (image[address]) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        flipped = address[15:0] ^ (16'd1 << bit_index);
        if (flipped == 16'h0000) expected = 32'h0000_0006;
        else if (image.exists(flipped)) expected = image[flipped];
        else expected = 32'h0000_0000;
        if (flipped != 16'h0001 && (address == 16'h0013 || address == 16'h0014 || !image.exists(flipped))) begin
          ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, flipped, expected, 32'hffff_ffff, -1));
        end
      end
    end

    ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0000, 32'h0000_0006, 32'hffff_ffff, -1));
    foreach (image[address]) begin
      ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, address[15:0], image[address], 32'hffff_ffff, -1));
    end
    ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0003, 0, 32'hffff_ffff, -1));
    ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0140, 0, 32'hffff_ffff, -1));
    ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0210, 0, 32'hffff_ffff, -1));
    ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0001, 0, 32'h0000_003f, -1));
    wait_ring();
  endtask

  // RESET DRILLS
  // The core reset falls once while byte 0 of a write is on the ring, so that the ring node sees it at the edge
  // that takes byte 0 and refuses the write, and is then released at several ring phases against a stream of
  // probe writes. A refused write must leave the register map unchanged even when the core became ready before
  // the frame ended.
  localparam int        DRILLS             = 10;
  localparam int        RING_RELEASE_DELAY = 300;   // ring cycles from core release to ring release at power-up
  localparam bit [31:0] BOUND0_RESET       = 32'hc0e0_f0fa;

  task automatic release_core_after(int ring_cycles);
    fork
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        @(posedge core_clk);
        #(INPUT_DELAY_NS);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic probe_core_ready(int drill);
    bit [31:0] value;
    for (int attempt = 1; attempt <= 40; attempt++) begin
      value = {8'h5a, 8'(drill), 16'(attempt)};
      ring_queue.push_back(make_frame(FRAME_PROBE, 0, 16'h0013, value, 0, -1));
      wait_ring();
      if (!last_error) begin
        $display("reset drill %0d: write accepted at attempt %0d", drill, attempt);
        ring_queue.push_back(make_frame(FRAME_POLL_PENDING, 1, 16'h0001, 0, 0, -1));
        ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0013, value, 32'hffff_ffff, -1));
        ring_queue.push_back(make_frame(FRAME_CONFIG, 0, 16'h0013, BOUND0_RESET, 0, -1));
        wait_ring();
        return;
      end
      ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0013, BOUND0_RESET, 32'hffff_ffff, -1));
      wait_ring();
    end
    mismatch($sformatf("reset drill %0d: no write accepted after the core reset", drill));
  endtask

  task automatic reset_drills();
    for (int drill = 0; drill < DRILLS; drill++) begin
      if (drill == 0) begin
        ring_queue.push_back(make_frame(FRAME_REFUSED, 0, 16'h0013, 32'h5a5a_0000, 0, -1));
        wait (host_busy);
        #(ring_period_ns / 4.0);
        core_rst_n = 1'b0;
        wait_ring();
        ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0013, BOUND0_RESET, 32'hffff_ffff, -1));
      end else begin
        @(posedge core_clk);
        #(INPUT_DELAY_NS);
        core_rst_n = 1'b0;
      end
      release_core_after(4 + 2 * drill);
      probe_core_ready(drill);
    end

    // RESET_ERR set by the refusals, then cleared
    ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0001, 32'h0000_0008, 32'h0000_000f, -1));
    ring_queue.push_back(make_frame(FRAME_CONFIG, 0, 16'h0002, 32'h0000_003c, 0, -1));
    ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, 16'h0001, 32'h0000_0000, 32'h0000_000f, -1));
    wait_ring();
  endtask

  // A core reset from the events asserts a third of the way into the cycle, so that every flop with an
  // asynchronous reset moves between clock edges, as on silicon. It comes before the negative edge at which
  // estimates are checked, so the estimate of that cycle is already gone, as in the model.
  task automatic assert_core_reset();
    fork
      begin
        #(core_period_ns / 3.0 - INPUT_DELAY_NS);
        core_rst_n = 1'b0;
      end
    join_none
  endtask

  task automatic run_event(event_t entry);
    case (entry.kind)
      EVENT_WRITE:
        ring_queue.push_back(make_frame(FRAME_WRITE, 0, entry.address, entry.data, 0, entry.line));
      EVENT_WRITE_NOWAIT:
        ring_queue.push_back(make_frame(FRAME_WRITE_NOWAIT, 0, entry.address, entry.data, 0, entry.line));
      EVENT_WRITE_DROPPED:
        ring_queue.push_back(make_frame(FRAME_REFUSED, 0, entry.address, entry.data, 0, entry.line));
      EVENT_READ:
        ring_queue.push_back(make_frame(FRAME_READ_CHECK, 1, entry.address, entry.data, entry.mask, entry.line));
      EVENT_READ_OK:
        ring_queue.push_back(make_frame(FRAME_READ_OK, 1, entry.address, 0, 0, entry.line));
      EVENT_CORE_RESET:
        if (entry.data == 0) core_rst_n = 1'b1;
        else assert_core_reset();
      EVENT_RING_RESET:
        request_ring_reset(entry.data == 0);
      EVENT_RING_EARLY:
        early_armed = 1'b1;
      default: begin
      end
    endcase
  endtask

  task automatic print_figures();
    int worst_symbol;
    int span;
    worst_symbol = -1;
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (test_name == "workload") begin
      foreach (symbol_first_line[symbol]) begin
        if (symbol_expected.exists(symbol) && symbol_seen.exists(symbol)
            && symbol_seen[symbol] == symbol_expected[symbol]
            && symbol_expected[symbol] == 2 * (symbol_top_carrier[symbol] + 1)
            && symbol_first_line[symbol] < line_cycle.size()) begin
          span = symbol_last_cycle[symbol] - line_cycle[symbol_first_line[symbol]];
          if (span > worst_symbol) worst_symbol = span;
        end
      end
      if (worst_symbol < 0) mismatch("no complete symbol for FIGURE symbol_cycles");
      else $display("FIGURE symbol_cycles %0d", worst_symbol);
    end
  endtask

  initial begin : main
    int     stimulus_line;
    int     event_index;
    bit     events_taken;
    bit     hold;
    int     held;
    int     stop_cycle;
    int     drain;
    longint limit;

    if (!$value$plusargs("test=%s", test_name)) give_up("no +test=NAME");
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    case_folder = {cases_root, "/", test_name};
    load_config();
    load_stimulus();
    load_events();
    load_estimates();
    load_figures();
    $display("case %s: %0d config writes, %0d stimulus cycles, %0d events, %0d estimates", test_name,
             config_writes.size(), stimulus.size(), events.size(), estimates.size());

    line_cycle = new[(stimulus.size() > last_event_cycle + 1 ? stimulus.size() : last_event_cycle + 1) + 1];
    foreach (line_cycle[index]) line_cycle[index] = -1;

    // reset both sides
    // The resets run releases core_rst_n first and ring_rst_n some hundreds of ring cycles later, as a board may
    // do at power-up, so the core waits for the register map until the ring node is out of reset.
    #1;
    core_rst_n = 1'b0;
    request_ring_reset(1'b0);
    repeat (3) @(posedge ring_clk);
    ring_checks_on = 1'b1;
    core_checks_on = 1'b1;
    if (test_name == "resets") begin
      @(posedge core_clk);
      #(INPUT_DELAY_NS);
      core_rst_n = 1'b1;
      repeat (RING_RELEASE_DELAY) @(posedge ring_clk);
      request_ring_reset(1'b1);
    end else begin
      repeat (2) @(posedge ring_clk);
      request_ring_reset(1'b1);
      repeat (3) @(posedge core_clk);
      #(INPUT_DELAY_NS);
      core_rst_n = 1'b1;
    end

    // configuration, accepted only once the core is out of reset
    ring_queue.push_back(make_frame(FRAME_POLL_CORE, 1, 16'h0001, 0, 0, -1));
    wait_ring();
    reset_drills();
    foreach (config_writes[index]) begin
      ring_queue.push_back(make_frame(FRAME_CONFIG, 0, config_writes[index][47:32], config_writes[index][31:0], 0, -1));
      wait_ring();
    end
    check_register_map();
    ring_queue.push_back(make_frame(FRAME_POLL_CORE, 1, 16'h0001, 0, 0, -1));
    wait_ring();

    // cycle by cycle from cycle 0
    stimulus_line = 0;
    event_index = 0;
    events_taken = 1'b0;
    hold = 1'b0;
    held = 0;
    stop_cycle = -1;
    drain = 0;
    limit = longint'(stimulus.size()) + longint'(last_event_cycle) + 200000;
    @(posedge core_clk);
    running = 1'b1;
    cycle = 0;
    forever begin
      #(INPUT_DELAY_NS);
      if (!events_taken) begin
        while (event_index < events.size() && events[event_index].cycle == stimulus_line) begin
          if (events[event_index].kind == EVENT_WAIT_RING) hold = 1'b1;
          else run_event(events[event_index]);
          event_index++;
        end
        events_taken = 1'b1;
      end

      if (hold && !ring_idle()) begin
        drive_line('0);
        if (hold_start > cycle) hold_start = cycle;
        held++;
      end else begin
        if (held != 0) $display("WAITRING held stim line %0d for %0d cycles", stimulus_line, held);
        held = 0;
        hold = 1'b0;
        drive_line(stimulus_line < stimulus.size() ? stimulus[stimulus_line] : '0);
        if (stimulus_line < line_cycle.size()) line_cycle[stimulus_line] = cycle;
        stimulus_line++;
        events_taken = 1'b0;
      end

      // end of run once everything is sent and due
      if (stop_cycle < 0 && stimulus_line >= stimulus.size() && event_index >= events.size() && ring_idle()
          && !early_armed) begin
        if (next_estimate >= estimates.size()) begin
          stop_cycle = cycle + 300;
        end else if (hold_start == 32'h7fffffff && estimates[estimates.size() - 1].cycle < cycle - 300) begin
          stop_cycle = cycle;
        end else if (hold_start != 32'h7fffffff) begin
          drain++;
          if (drain > 40000) stop_cycle = cycle;
        end
      end
      if (stop_cycle >= 0 && cycle >= stop_cycle) break;
      if (cycle > limit) give_up($sformatf("watchdog: run still going at cycle %0d", cycle));

      @(posedge core_clk);
      cycle++;
    end

    // results
    @(negedge core_clk);
    running = 1'b0;
    if (next_estimate < estimates.size()) begin
      mismatch($sformatf("%0d expected estimates never came, the first is expect.txt line %0d (cycle %0d)",
                         estimates.size() - next_estimate, next_estimate + 1, estimates[next_estimate].cycle));
    end
    if (early_armed) mismatch("an RX event found no ring reset release");
    print_figures();
    $display("%0d cycles, %0d estimates checked, %0d ring frames, %0d mismatches, %0d notes", cycle, estimates_seen,
             frames_sent, mismatches, notes);
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(300_000.0 + 5_000.0 * config_writes.size());
    if (!running) give_up("watchdog: the configuration did not finish");
  end

endmodule
