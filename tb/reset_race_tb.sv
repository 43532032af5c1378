`timescale 1ns/1ps

`define DOPPLER_WORD(i) dut.\u_doppler.u_mem.u_sram .mem[i]
`define COEF_WORD(i) dut.\u_freq_interp.u_coef.u_sram .mem[i]
`define DOPPLER_PIN(pin) dut.\u_doppler.u_mem.u_sram .pin
`define COEF_PIN(pin) dut.\u_freq_interp.u_coef.u_sram .pin

module sram_access_check #(
  parameter NAME  = "",
  parameter WIDTH = 8
) (
  input logic             watch,
  input logic             clk0,
  input logic             csb0,
  input logic             web0,
  input logic [3:0]       wmask0,
  input logic [WIDTH-1:0] addr0,
  input logic [31:0]      din0,
  input logic             clk1,
  input logic             csb1,
  input logic [WIDTH-1:0] addr1
);

  int    unknowns = 0;
  string first = "";

  // An access with a low or unknown select must have known controls and address, and a write known data.
  // The XOR reduction stands in for $isunknown, which Icarus 13 gets wrong on some concatenations of known bits.
  always @(posedge clk0) begin
    if (watch && csb0 !== 1'b1) begin
      if (csb0 !== 1'b0 || (^{web0, wmask0, addr0}) === 1'bx || (web0 === 1'b0 && (^din0) === 1'bx)) begin
        if (unknowns == 0) begin
          first = $sformatf("%s port 0 at %0.3f ns: csb %b web %b wmask %b address %h data %h", NAME, $realtime,
                            csb0, web0, wmask0, addr0, din0);
        end
        unknowns++;
      end
    end
  end

  always @(posedge clk1) begin
    if (watch && csb1 !== 1'b1 && (csb1 !== 1'b0 || (^addr1) === 1'bx)) begin
      if (unknowns == 0) begin
        first = $sformatf("%s port 1 at %0.3f ns: csb %b address %h", NAME, $realtime, csb1, addr1);
      end
      unknowns++;
    end
  end

endmodule

module reset_race_tb;

  // CLOCKS
  localparam realtime CORE_PERIOD = 10.937;
  localparam realtime RING_PERIOD = 37.037;
  localparam realtime RING_PHASE  = 3.0;        // low phase stretch after a core_clk rise when aligning

  logic    core_clk = 1'b0;
  logic    ring_clk = 1'b0;
  bit      align_request = 1'b0;
  realtime aligned_at = 0.0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // The ring clock stretches one low phase on request, so that its next rise comes at a fixed time after a
  // core_clk rise. Every step of a sweep then meets the clocks in the same phase.
  initial begin
    forever begin
      #(RING_PERIOD / 2) ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
      if (align_request) begin
        @(posedge core_clk);
        #(RING_PHASE);
        aligned_at = $realtime;
        align_request = 1'b0;
      end
    end
  end

  // DUT
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;

  wire        est_valid;
  wire [11:0] est_h_i;
  wire [11:0] est_h_q;
  wire [9:0]  est_slope_i;
  wire [9:0]  est_slope_q;
  wire [12:0] est_carrier;
  wire        est_branch;
  wire        est_fit_order;
  wire        est_ici_order;
  wire [2:0]  est_doppler_class;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [8:0]  scan_out;

  hagen_che dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .in_valid          (1'b0),
    .in_i              (12'd0),
    .in_q              (12'd0),
    .in_branch         (1'b0),
    .in_carrier        (13'd0),
    .in_symbol_start   (1'b0),
    .in_mode           (16'd0),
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
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (9'd0),
    .scan_out          (scan_out)
  );

  // SRAM PINS
  bit watch = 1'b0;

  // A space must follow each escaped name, which would otherwise take in the comma or the pin.
  `define SRAM_CHECK(instance, label, path, width) \
    sram_access_check #(.NAME(label), .WIDTH(width)) instance ( \
      .watch (watch), .clk0 (path .clk0), .csb0 (path .csb0), .web0 (path .web0), .wmask0 (path .wmask0), \
      .addr0 (path .addr0), .din0 (path .din0), .clk1 (path .clk1), .csb1 (path .csb1), .addr1 (path .addr1));

  `SRAM_CHECK(check_doppler, "doppler", dut.\u_doppler.u_mem.u_sram , 8)
  `SRAM_CHECK(check_coef, "coefficient", dut.\u_freq_interp.u_coef.u_sram , 8)
  `SRAM_CHECK(check_bank0, "bank0", dut.\u_traj_store.u_bank0.u_sram , 9)
  `SRAM_CHECK(check_bank1, "bank1", dut.\u_traj_store.u_bank1.u_sram , 9)
  `SRAM_CHECK(check_bank2, "bank2", dut.\u_traj_store.u_bank2.u_sram , 9)
  `SRAM_CHECK(check_bank3, "bank3", dut.\u_traj_store.u_bank3.u_sram , 9)
  `SRAM_CHECK(check_bank4, "bank4", dut.\u_traj_store.u_bank4.u_sram , 9)
  `SRAM_CHECK(check_bank5, "bank5", dut.\u_traj_store.u_bank5.u_sram , 9)
  `SRAM_CHECK(check_bank6, "bank6", dut.\u_traj_store.u_bank6.u_sram , 9)

  // Port 0 of the coefficient memory is idle while no stream runs, so during a coefficient step any read
  // there, at the written address too, comes from a torn write.
  bit       watch_coef_reads = 1'b0;
  bit [7:0] coef_target = '0;
  int       coef_stray_reads = 0;
  int       coef_reads = 0;
  string    coef_stray_first = "";

  always @(posedge core_clk) begin
    if (watch_coef_reads && `COEF_PIN(csb0) === 1'b0 && `COEF_PIN(web0) === 1'b1) begin
      if (coef_stray_reads == 0) begin
        coef_stray_first = $sformatf("coefficient port 0 read at %0.3f ns, address %h during a write to %h",
                                     $realtime, `COEF_PIN(addr0), coef_target);
      end
      coef_stray_reads++;
      coef_reads++;
    end
  end

  // RESET PULSES
  localparam realtime RING_RESET_HOLD = 2 * RING_PERIOD;
  localparam realtime CORE_RESET_HOLD = 2 * RING_PERIOD;

  realtime ring_reset_at = 0.0;
  realtime core_reset_at = 0.0;
  event    ring_reset_armed;
  event    core_reset_armed;

  always begin
    @(ring_reset_armed);
    #(ring_reset_at - $realtime) ring_rst_n = 1'b0;
    #(RING_RESET_HOLD) ring_rst_n = 1'b1;
  end

  always begin
    @(core_reset_armed);
    #(core_reset_at - $realtime) core_rst_n = 1'b0;
    #(CORE_RESET_HOLD) core_rst_n = 1'b1;
  end

  // RING HOST
  // Bytes are driven on the falling edge. Each byte comes back on ring_out one cycle after the node took it.
  bit [7:0] returned [8];
  int       returned_count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (returned_count < 8) returned[returned_count] = ring_out_data;
      returned_count++;
    end
  end

  task automatic align_ring();
    align_request = 1'b1;
    wait (!align_request);
  endtask

  // The frame's last byte is driven a ring period after the aligned rise, so it executes 9.5 periods after it.
  function automatic realtime execute_time();
    return aligned_at + 9.5 * RING_PERIOD;
  endfunction

  task automatic send_frame(input bit read, input bit [15:0] address, input bit [31:0] data, output bit taken,
                            output bit error, output bit [31:0] value);
    bit [7:0] bytes [8];
    bytes[0] = 8'h00;
    bytes[1] = {7'd0, read};
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
    @(negedge ring_clk);
    returned_count = 0;
    for (int index = 0; index < 8; index++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[index];
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    @(posedge ring_clk);
    #1;
    taken = returned_count == 8 && returned[0] == 8'h80 && returned[1][6];
    error = returned[1][7];
    value = {returned[4], returned[5], returned[6], returned[7]};
  endtask

  // FAILURES
  localparam int SHOWN = 4;                    // lines shown for each sweep

  string failures[$];
  int    failure_sweeps[$];
  int    sweep = 0;
  int    harness_errors = 0;

  // outcomes of each sweep
  int steps [3];
  int torn_steps [3];
  int kept [3];                                // the old value stayed
  int landed [3];                              // the new value was taken

  function automatic void torn(input string text);
    failures.push_back(text);
    failure_sweeps.push_back(sweep);
  endfunction

  task automatic harness(input string text);
    $display("RESET RACE ERROR: %s", text);
    harness_errors++;
  endtask

  // REGISTER ACCESS
  localparam bit [15:0] STATUS         = 16'h0001;
  localparam bit [15:0] DOPPLER_BOUND0 = 16'h0013;
  localparam bit [15:0] COEF_MEM       = 16'h0100;
  localparam bit [15:0] CP_TABLE       = 16'h0200;
  localparam int        CORE_POLLS     = 40;

  task automatic read_register(input bit [15:0] address, output bit [31:0] value);
    bit taken;
    bit error;
    send_frame(1'b1, address, 32'd0, taken, error, value);
    if (!taken || error) harness($sformatf("read of %04h came back taken %b error %b", address, taken, error));
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    for (int poll = 0; poll < CORE_POLLS; poll++) begin
      read_register(STATUS, status);
      if (!status[0]) return;
    end
    harness($sformatf("CORE_RESET still set after %0d polls", CORE_POLLS));
  endtask

  // MEMORY IMAGES
  logic [31:0] image [256];

  function automatic logic [31:0] memory_word(input bit coefficient, input int address);
    return coefficient ? `COEF_WORD(address) : `DOPPLER_WORD(address);
  endfunction

  task automatic take_image(input bit coefficient);
    for (int address = 0; address < 256; address++) image[address] = memory_word(coefficient, address);
  endtask

  // Returns the number of words that differ from the image, other than a written word that holds the old
  // or the new value.
  function automatic int compare_image(input bit coefficient, input int target, input logic [31:0] written,
                                       input string label);
    int changed;
    logic [31:0] found;
    changed = 0;
    for (int address = 0; address < 256; address++) begin
      found = memory_word(coefficient, address);
      if (address == target && found !== image[address] && found !== written) begin
        torn($sformatf("%s: address %02h old %08h new %08h found %08h", label, 8'(address), image[address],
                       written, found));
        changed++;
      end else if (address != target && found !== image[address]) begin
        torn($sformatf("%s: address %02h not written, old %08h found %08h", label, 8'(address), image[address],
                       found));
        changed++;
      end
    end
    return changed;
  endfunction

  // RING RESET SWEEP
  // A memory write from the ring reaches its SRAM port through registers that the ring reset's copy in the
  // core domain clears between core_clk edges. The sweep moves the fall of ring_rst_n across the core_clk
  // edges around the one at which the port registers load the write, found by a write without reset.
  localparam realtime STEP        = 0.05;
  localparam realtime SWEEP_EARLY = 3 * CORE_PERIOD;
  localparam realtime SWEEP_LATE  = 1 * CORE_PERIOD;
  localparam int      LOAD_WAIT   = 40;

  realtime core_edge = 0.0;
  realtime load_edge = 0.0;
  bit      finding_load = 1'b0;
  bit      load_found = 1'b0;
  bit      load_coefficient = 1'b0;

  always @(posedge core_clk) begin
    if (finding_load && !load_found) begin
      if (load_coefficient ? (`COEF_PIN(csb0) === 1'b0 && `COEF_PIN(web0) === 1'b0)
                           : (`DOPPLER_PIN(csb0) === 1'b0 && `DOPPLER_PIN(web0) === 1'b0)) begin
        load_edge = core_edge;
        load_found = 1'b1;
      end
    end
    core_edge = $realtime;
  end

  function automatic bit [7:0] sweep_address(input bit coefficient, input int step);
    return coefficient ? 8'(8'hc0 + (step * 5) % 64) : 8'(1 + (step * 7) % 47);
  endfunction

  task automatic ring_sweep(input bit coefficient);
    string       name;
    realtime     load_offset;
    realtime     offset;
    bit [7:0]    target;
    logic [31:0] written;
    bit          taken;
    bit          error;
    bit [31:0]   value;

    name = coefficient ? "coefficient memory" : "Doppler memory";

    // find the load edge
    target = sweep_address(coefficient, 0);
    take_image(coefficient);
    written = ~image[target];
    align_ring();
    load_coefficient = coefficient;
    load_found = 1'b0;
    finding_load = 1'b1;
    send_frame(1'b0, (coefficient ? COEF_MEM : CP_TABLE) + 16'(target), written, taken, error, value);
    if (!taken || error) harness($sformatf("%s write came back taken %b error %b", name, taken, error));
    repeat (LOAD_WAIT) @(posedge core_clk);
    finding_load = 1'b0;
    if (!load_found) begin
      harness($sformatf("no write reached the %s port within %0d core cycles", name, LOAD_WAIT));
      return;
    end
    load_offset = load_edge - execute_time();
    $display("%s: the port registers load the write %0.3f ns after the ring_clk edge that executes it", name,
             load_offset);
    if (compare_image(coefficient, target, written, {name, " without reset"}) != 0 || memory_word(coefficient,
        target) !== written) begin
      harness($sformatf("%s write without reset did not land", name));
    end

    // sweep
    for (int index = 0; index <= $rtoi((SWEEP_EARLY + SWEEP_LATE) / STEP + 0.5); index++) begin
      offset = index * STEP - SWEEP_EARLY;
      target = sweep_address(coefficient, index + 1);
      take_image(coefficient);
      written = ~image[target];
      coef_target = target;
      coef_stray_reads = 0;
      align_ring();
      ring_reset_at = execute_time() + load_offset + offset;
      if (ring_reset_at <= execute_time()) ring_reset_at = execute_time() + STEP;
      -> ring_reset_armed;
      watch_coef_reads = coefficient;
      send_frame(1'b0, (coefficient ? COEF_MEM : CP_TABLE) + 16'(target), written, taken, error, value);
      if (!taken || error) harness($sformatf("%s write came back taken %b error %b", name, taken, error));
      wait (ring_rst_n == 1'b0);
      wait (ring_rst_n == 1'b1);
      repeat (3) @(posedge ring_clk);
      watch_coef_reads = 1'b0;
      steps[sweep]++;
      if (compare_image(coefficient, target, written,
                        $sformatf("ring reset, %s, ring_rst_n at load edge %0.2f ns", name, offset)) != 0) begin
        torn_steps[sweep]++;
      end else if (coef_stray_reads != 0) begin
        torn($sformatf("ring reset, %s, ring_rst_n at load edge %0.2f ns: %s", name, offset, coef_stray_first));
        torn_steps[sweep]++;
      end
      if (memory_word(coefficient, target) === written) landed[sweep]++;
      if (memory_word(coefficient, target) === image[target]) kept[sweep]++;
    end
  endtask

  // CORE RESET SWEEP
  // The core reset's copy in the ring domain clears core_ready between ring_clk edges, and with it the enable
  // of the register map. The sweep moves the fall of core_rst_n across the time before the ring_clk edge that
  // executes a DOPPLER_BOUND0 write.
  // The map bits share one enable and differ only in their rise and fall delays, so the window is narrow and
  // the first 10 ns take fine steps. Coarse steps go on past the ring_clk edge before, where a reset that
  // enters at an edge keeps the old value.
  localparam realtime MAP_STEP         = 0.025;
  localparam realtime MAP_COARSE_STEP  = 0.5;
  localparam int      MAP_FINE_STEPS   = 401;   // 0 to 10 ns
  localparam int      MAP_COARSE_STEPS = 91;    // 10.5 to 55.5 ns, one and a half ring periods

  task automatic map_sweep();
    bit [31:0]   current;
    bit [31:0]   written;
    bit [31:0]   found;
    logic [31:0] doppler_image [256];
    realtime     lead;
    bit          taken;
    bit          error;
    bit [31:0]   value;
    string       label;

    read_register(DOPPLER_BOUND0, current);
    for (int index = 0; index < MAP_FINE_STEPS + MAP_COARSE_STEPS; index++) begin
      if (index < MAP_FINE_STEPS) lead = index * MAP_STEP;
      else lead = (MAP_FINE_STEPS - 1) * MAP_STEP + (index - MAP_FINE_STEPS + 1) * MAP_COARSE_STEP;
      written = ~current;
      take_image(1'b0);
      foreach (image[address]) doppler_image[address] = image[address];
      take_image(1'b1);
      align_ring();
      core_reset_at = execute_time() - lead;
      -> core_reset_armed;
      send_frame(1'b0, DOPPLER_BOUND0, written, taken, error, value);
      if (!taken || error) harness($sformatf("DOPPLER_BOUND0 write came back taken %b error %b", taken, error));
      wait (core_rst_n == 1'b1);
      read_register(DOPPLER_BOUND0, found);
      steps[sweep]++;
      label = $sformatf("core reset, DOPPLER_BOUND0, core_rst_n %0.3f ns before the executing edge", lead);
      if (found === written) landed[sweep]++;
      if (found === current) kept[sweep]++;
      if (found !== current && found !== written) begin
        torn($sformatf("%s: old %08h new %08h found %08h", label, current, written, found));
        torn_steps[sweep]++;
      end
      wait_core_ready();
      if (compare_image(1'b1, -1, 32'd0, {label, ", coefficient memory"}) != 0) torn_steps[sweep]++;
      foreach (image[address]) image[address] = doppler_image[address];
      if (compare_image(1'b0, -1, 32'd0, {label, ", Doppler memory"}) != 0) torn_steps[sweep]++;
      current = found;
    end
  endtask

  // RUN
  localparam realtime TIME_LIMIT = 5.0e6;

  initial begin
    #(TIME_LIMIT);
    $display("RESET RACE ERROR: time limit of %0.0f ns reached", TIME_LIMIT);
    $display("RESET RACE FAIL");
    $finish;
  end

  function automatic string sweep_name(input int index);
    case (index)
      0: return "ring reset, Doppler memory";
      1: return "ring reset, coefficient memory";
      default: return "core reset, DOPPLER_BOUND0";
    endcase
  endfunction

  initial begin : run
    int unknowns;

    // Both memories start from a pattern in which neighbouring words differ.
    for (int address = 0; address < 256; address++) begin
      `DOPPLER_WORD(address) = 32'h9e37_79b9 * (address + 1);
      `COEF_WORD(address) = 32'h7f4a_7c15 * (address + 3);
    end

    // resets and the map
    #50 watch = 1'b1;
    #200 core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_core_ready();

    sweep = 0;
    ring_sweep(1'b0);
    sweep = 1;
    ring_sweep(1'b1);
    sweep = 2;
    map_sweep();

    // VERDICT
    // A sweep that never keeps the old value, or never takes the new one, has missed the write and proves
    // nothing.
    for (int index = 0; index < 3; index++) begin
      $display("%s: %0d of %0d steps torn, %0d kept the old value, %0d took the new", sweep_name(index),
               torn_steps[index], steps[index], kept[index], landed[index]);
      if (kept[index] == 0 || landed[index] == 0) harness({sweep_name(index), " did not cross the write"});
    end
    $display("coefficient port 0 reads during the coefficient sweep: %0d", coef_reads);
    unknowns = check_doppler.unknowns + check_coef.unknowns + check_bank0.unknowns + check_bank1.unknowns
             + check_bank2.unknowns + check_bank3.unknowns + check_bank4.unknowns + check_bank5.unknowns
             + check_bank6.unknowns;
    $display("SRAM accesses with unknown pins: %0d", unknowns);
    if (check_doppler.unknowns) $display("  %s", check_doppler.first);
    if (check_coef.unknowns) $display("  %s", check_coef.first);
    if (check_bank0.unknowns) $display("  %s", check_bank0.first);
    if (check_bank1.unknowns) $display("  %s", check_bank1.first);
    if (check_bank2.unknowns) $display("  %s", check_bank2.first);
    if (check_bank3.unknowns) $display("  %s", check_bank3.first);
    if (check_bank4.unknowns) $display("  %s", check_bank4.first);
    if (check_bank5.unknowns) $display("  %s", check_bank5.first);
    if (check_bank6.unknowns) $display("  %s", check_bank6.first);
    for (int shown_sweep = 0; shown_sweep < 3; shown_sweep++) begin
      int count;
      count = 0;
      foreach (failures[index]) begin
        if (failure_sweeps[index] == shown_sweep) begin
          if (count < SHOWN) $display("  %s", failures[index]);
          count++;
        end
      end
      if (count > SHOWN) $display("  and %0d more", count - SHOWN);
    end
    if (failures.size() == 0 && unknowns == 0 && harness_errors == 0) begin
      $display("RESET RACE PASS");
    end else begin
      $display("RESET RACE FAIL");
    end
    $finish;
  end

endmodule
