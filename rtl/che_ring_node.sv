// Register ring node with its register map on ring_clk and the transfers to and from the core.
module che_ring_node #(
  parameter int TAPS = 6
) (
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        ring_rst_n_ring,    // both ring_rst_n_ring and core_rst_n_ring enter at a ring_clk edge
  input  logic        ring_rst_n_output,  // asynchronous entry, for the ring output registers
  input  logic        core_rst_n_ring,
  input  logic        core_rst_n_core,
  input  logic        core_rst_n_link,    // both core_rst_n_link and ring_rst_n_core enter at a core_clk edge
  input  logic        ring_rst_n_core,
  input  logic        test_enable,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        settings_loaded,
  output logic [9:0]  set_centring,
  output logic [1:0]  set_coef_class,
  output logic [2:0]  set_fit_threshold,
  output logic [2:0]  set_ici_threshold,
  output logic [55:0] set_bounds,
  output logic        set_cp_valid,
  output logic        clear_stream_err,
  output logic        clear_mode_err,

  output logic        mw_valid,
  output logic        mw_target,
  output logic [7:0]  mw_addr,
  output logic [31:0] mw_data,
  input  logic        mw_done_coef,
  input  logic        mw_done_cp,

  input  logic        stream_err,
  input  logic        mode_err,
  input  logic        sym_valid,
  input  logic [2:0]  sym_class,
  input  logic        sym_fit_order,
  input  logic        sym_ici_order
);

  // RESET VALUES
  localparam logic [9:0]  CENTRING_RESET  = 10'd0;
  localparam logic [1:0]  COEF_RESET      = 2'd0;
  localparam logic [2:0]  FIT_RESET       = 3'd3;
  localparam logic [2:0]  ICI_RESET       = 3'd5;
  localparam logic [31:0] BOUND0_RESET    = 32'hC0E0_F0FA;
  localparam logic [23:0] BOUND1_RESET    = 24'h40_80A0;

  // CROSSING SIGNALS
  logic       acknowledge_toggle;
  logic       snapshot_toggle;
  logic [6:0] snapshot_data;        // {ici, fit, class, mode_err, stream_err}

  // LINK RESETS
  // Both ends of each transfer clear on either reset, so that the toggles of the two ends always restart
  // equal. Each end enters reset at an edge of its own clock, and the held data have no reset, so that a
  // reset never changes what the other domain is sampling.
  logic ring_link_rst_n;
  logic core_link_rst_n;

  assign ring_link_rst_n = ring_rst_n_ring & core_rst_n_ring;
  assign core_link_rst_n = core_rst_n_link & ring_rst_n_core;

  // ==========================================================================
  // RING DOMAIN
  // ==========================================================================

  // FRAME TRACKING
  // previous_valid has no reset so that a frame already running when the reset
  // ends is recognized and skipped up to its end.
  logic       previous_valid;
  logic       in_frame;           // previous byte belonged to a followed frame
  logic [3:0] byte_count;         // bytes of the frame so far, 9 for more than 8
  logic       frame_start;
  logic       byte_taken;
  logic [3:0] byte_index;
  logic       frame_end;

  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  assign frame_start = ring_in_valid & ~previous_valid;
  assign byte_taken  = ring_in_valid & (frame_start | in_frame);
  assign byte_index  = frame_start ? 4'd0 : byte_count;
  assign frame_end   = ~ring_in_valid & in_frame;

  always_ff @(posedge ring_clk or negedge ring_rst_n_ring) begin
    if (!ring_rst_n_ring) begin
      in_frame   <= 1'b0;
      byte_count <= 4'd0;
    end else begin
      in_frame <= byte_taken;
      if (byte_taken) begin
        byte_count <= (byte_index == 4'd9) ? 4'd9 : byte_index + 4'd1;
      end
    end
  end

  // FRAME HEADER
  logic addressed;                // hop 0 and no response bit in byte 0
  logic frame_read;
  logic refused_reset;            // write seen in byte 1 while the core had no settings
  logic refused_pending;          // write seen in byte 1 while one was held
  logic core_ready;
  logic host_pending;
  logic write_error;

  assign write_error = ~ring_in_data[0] & (~core_ready | host_pending);

  always_ff @(posedge ring_clk or negedge ring_rst_n_ring) begin
    if (!ring_rst_n_ring) begin
      addressed       <= 1'b0;
      frame_read      <= 1'b0;
      refused_reset   <= 1'b0;
      refused_pending <= 1'b0;
    end else if (byte_taken) begin
      if (byte_index == 4'd0) begin
        addressed <= ~ring_in_data[7] & (ring_in_data[6:0] == 7'd0);
      end
      if (byte_index == 4'd1) begin
        frame_read      <= ring_in_data[0];
        refused_reset   <= ~ring_in_data[0] & ~core_ready;
        refused_pending <= ~ring_in_data[0] & core_ready & host_pending;
      end
    end
  end

  // ADDRESS AND WRITE DATA
  logic        assembly_enable;
  logic        assembly_clk;
  logic [15:0] frame_address;
  logic [31:0] frame_data;

  assign assembly_enable = byte_taken & addressed & (byte_index >= 4'd2) & (byte_index <= 4'd7);

  che_clock_gate u_assembly_gate (
    .clk         (ring_clk),
    .enable      (assembly_enable),
    .test_enable (test_enable),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (byte_index <= 4'd3) begin
      frame_address <= {frame_address[7:0], ring_in_data};
    end else begin
      frame_data <= {frame_data[23:0], ring_in_data};
    end
  end

  // REGISTER MAP
  logic [9:0]  map_centring;
  logic [1:0]  map_coef_class;
  logic [2:0]  map_fit_threshold;
  logic [2:0]  map_ici_threshold;
  logic [31:0] map_bound0;
  logic [23:0] map_bound1;
  logic        map_cp_valid;
  logic        overrun;
  logic        reset_error;
  logic [6:0]  core_status;       // {ici, fit, class, mode_err, stream_err} from the core
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {18'd0, core_status[6:5], 1'b0, core_status[4:2], 2'b00,
                        core_status[1:0], reset_error, overrun, host_pending, ~core_ready};

  always_comb begin
    case (frame_address)
      16'h0000: read_word = 32'(TAPS);
      16'h0001: read_word = status_word;
      16'h0010: read_word = {22'd0, map_centring};
      16'h0011: read_word = {30'd0, map_coef_class};
      16'h0012: read_word = {25'd0, map_ici_threshold, 1'b0, map_fit_threshold};
      16'h0013: read_word = map_bound0;
      16'h0014: read_word = {8'd0, map_bound1};
      16'h0015: read_word = {31'd0, map_cp_valid};
      default:  read_word = 32'd0;
    endcase
  end

  // FORWARDING
  logic [23:0] read_shift;        // bytes 5 to 7 of a read, captured with byte 4
  logic [7:0]  forward_data;

  always_comb begin
    forward_data = ring_in_data;
    if (byte_index == 4'd0) begin
      if (!ring_in_data[7]) begin
        if (ring_in_data[6:0] == 7'd0) begin
          forward_data = 8'h80;
        end else begin
          forward_data = {1'b0, ring_in_data[6:0] - 7'd1};
        end
      end
    end else if (addressed) begin
      if (byte_index == 4'd1) begin
        forward_data = {write_error, 1'b1, ring_in_data[5:0]};
      end else if (frame_read && byte_index == 4'd4) begin
        forward_data = read_word[31:24];
      end else if (frame_read && byte_index >= 4'd5 && byte_index <= 4'd7) begin
        forward_data = read_shift[23:16];
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n_output) begin
    if (!ring_rst_n_output) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= byte_taken;
      ring_out_data  <= byte_taken ? forward_data : 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_taken && byte_index == 4'd4) begin
      read_shift <= read_word[23:0];
    end else if (byte_taken) begin
      read_shift <= {read_shift[15:0], 8'd0};
    end
  end

  // WRITE DECODE
  logic execute;
  logic is_status_clear;
  logic is_register;
  logic is_coef_memory;
  logic is_cp_memory;
  logic core_bound;
  logic accept;

  assign execute         = frame_end & addressed & ~frame_read & (byte_count == 4'd8);
  assign is_status_clear = frame_address == 16'h0002;
  assign is_register     = (frame_address[15:4] == 12'h001) & (frame_address[3:0] <= 4'h5);
  assign is_coef_memory  = frame_address[15:8] == 8'h01;
  assign is_cp_memory    = (frame_address[15:6] == 10'h008) & (frame_address[5:0] < 6'd48);
  assign core_bound      = is_status_clear | is_register | is_coef_memory | is_cp_memory;
  assign accept          = execute & core_bound & ~refused_reset & ~refused_pending & core_ready;

  // MAP REGISTERS
  // The boundary registers stay on the free ring clock, because a register
  // with a reset value behind a clock gate gets no edge while in reset.
  logic [9:0]  next_centring;
  logic [1:0]  next_coef_class;
  logic [2:0]  next_fit_threshold;
  logic [2:0]  next_ici_threshold;
  logic [31:0] next_bound0;
  logic [23:0] next_bound1;
  logic        next_cp_valid;

  always_comb begin
    next_centring      = map_centring;
    next_coef_class    = map_coef_class;
    next_fit_threshold = map_fit_threshold;
    next_ici_threshold = map_ici_threshold;
    next_bound0        = map_bound0;
    next_bound1        = map_bound1;
    next_cp_valid      = map_cp_valid;
    if (accept && is_register) begin
      case (frame_address[3:0])
        4'h0: next_centring = frame_data[9:0];
        4'h1: next_coef_class = frame_data[1:0];
        4'h2: begin
          next_fit_threshold = frame_data[2:0];
          next_ici_threshold = frame_data[6:4];
        end
        4'h3: next_bound0 = frame_data;
        4'h4: next_bound1 = frame_data[23:0];
        4'h5: next_cp_valid = frame_data[0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n_ring) begin
    if (!ring_rst_n_ring) begin
      map_centring      <= CENTRING_RESET;
      map_coef_class    <= COEF_RESET;
      map_fit_threshold <= FIT_RESET;
      map_ici_threshold <= ICI_RESET;
      map_bound0        <= BOUND0_RESET;
      map_bound1        <= BOUND1_RESET;
      map_cp_valid      <= 1'b0;
    end else begin
      map_centring      <= next_centring;
      map_coef_class    <= next_coef_class;
      map_fit_threshold <= next_fit_threshold;
      map_ici_threshold <= next_ici_threshold;
      map_bound0        <= next_bound0;
      map_bound1        <= next_bound1;
      map_cp_valid      <= next_cp_valid;
    end
  end

  // STICKY FLAGS AND PENDING WRITE
  // A held write is given up when the core reset arrives, so it counts as lost.
  logic link_busy;
  logic drop_by_reset;

  assign drop_by_reset = host_pending & ~core_rst_n_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n_ring) begin
    if (!ring_rst_n_ring) begin
      overrun      <= 1'b0;
      reset_error  <= 1'b0;
      host_pending <= 1'b0;
    end else begin
      if (accept && is_status_clear && frame_data[2]) begin
        overrun <= 1'b0;
      end else if (execute && core_bound && refused_pending) begin
        overrun <= 1'b1;
      end

      if (accept && is_status_clear && frame_data[3]) begin
        reset_error <= 1'b0;
      end else if (drop_by_reset || (execute && core_bound && !refused_pending && !accept)) begin
        reset_error <= 1'b1;
      end

      if (accept) begin
        host_pending <= 1'b1;
      end else if (drop_by_reset || !link_busy) begin
        host_pending <= 1'b0;
      end
    end
  end

  // CORE READINESS
  // settings_loaded is low while the core needs the register map. A core reset clears it and only an
  // image taken by the core sets it. Its synchronizer is cleared by the core reset only, so that a ring
  // reset alone never shows a running core as needing the map. After a link reset the node waits two
  // cycles before it sends the map, so that an image taken just before a ring reset has come through
  // the synchronizer even when its first stage resolved late.
  logic       loaded_in_ring;
  logic [1:0] level_settle;
  logic       image_flight;
  logic       image_sent;
  logic       start_image;

  che_sync u_loaded_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_n_ring),
    .d     (settings_loaded),
    .q     (loaded_in_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      level_settle <= 2'b00;
    end else begin
      level_settle <= {level_settle[0], 1'b1};
    end
  end

  assign core_ready  = loaded_in_ring | image_sent;
  assign start_image = core_rst_n_ring & level_settle[1] & ~core_ready & ~link_busy & ~image_flight;

  // WRITE TRANSFER, RING END
  logic        request_toggle;
  logic        acknowledge_in_ring;
  logic        start_transfer;
  logic        held_clk;
  logic        held_memory;
  logic        held_target;
  logic [7:0]  held_addr;
  logic [31:0] held_data;
  logic [1:0]  held_clear;        // {mode, stream}

  assign start_transfer = accept | start_image;
  assign link_busy      = request_toggle ^ acknowledge_in_ring;

  always_ff @(posedge ring_clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      request_toggle <= 1'b0;
      image_flight   <= 1'b0;
      image_sent     <= 1'b0;
    end else begin
      if (start_transfer) begin
        request_toggle <= ~request_toggle;
      end
      if (start_image) begin
        image_flight <= 1'b1;
      end else if (!link_busy) begin
        image_flight <= 1'b0;
      end
      if (image_flight && !link_busy) begin
        image_sent <= 1'b1;
      end
    end
  end

  // The held write and image have no reset. They load only when a transfer starts, which needs both ends
  // out of reset, and the core reads them only for a toggle it has seen.
  logic [9:0]  image_centring;
  logic [1:0]  image_coef_class;
  logic [2:0]  image_fit_threshold;
  logic [2:0]  image_ici_threshold;
  logic [55:0] image_bounds;
  logic        image_cp_valid;

  che_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (start_transfer),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_memory         <= accept & (is_coef_memory | is_cp_memory);
    held_target         <= is_cp_memory;
    held_addr           <= is_cp_memory ? {2'b00, frame_address[5:0]} : frame_address[7:0];
    held_data           <= frame_data;
    held_clear          <= (accept & is_status_clear) ? frame_data[5:4] : 2'b00;
    image_centring      <= next_centring;
    image_coef_class    <= next_coef_class;
    image_fit_threshold <= next_fit_threshold;
    image_ici_threshold <= next_ici_threshold;
    image_bounds        <= {next_bound1, next_bound0};
    image_cp_valid      <= next_cp_valid;
  end

  che_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_link_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_in_ring)
  );

  // STATUS TRANSFER, RING END
  logic       snapshot_in_ring;
  logic       snapshot_seen;

  che_sync u_snapshot_sync (
    .clk   (ring_clk),
    .rst_n (ring_link_rst_n),
    .d     (snapshot_toggle),
    .q     (snapshot_in_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      snapshot_seen <= 1'b0;
      core_status   <= 7'd0;
    end else if (snapshot_in_ring != snapshot_seen) begin
      snapshot_seen <= snapshot_in_ring;
      core_status   <= snapshot_data;
    end
  end

  // ==========================================================================
  // CORE DOMAIN
  // ==========================================================================

  // WRITE TRANSFER, CORE END
  logic request_in_core;
  logic new_request;
  logic take_image;
  logic take_memory;
  logic memory_done;

  che_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_link_rst_n),
    .d     (request_toggle),
    .q     (request_in_core)
  );

  assign new_request = (request_in_core != acknowledge_toggle) & ~mw_valid;
  assign take_image  = new_request & ~held_memory;
  assign take_memory = new_request & held_memory;
  assign memory_done = mw_valid & (mw_target ? mw_done_cp : mw_done_coef);

  always_ff @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      acknowledge_toggle <= 1'b0;
      mw_valid           <= 1'b0;
    end else begin
      if (take_image || memory_done) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
      if (take_memory) begin
        mw_valid <= 1'b1;
      end else if (memory_done) begin
        mw_valid <= 1'b0;
      end
    end
  end

  // MEMORY WRITE
  logic memory_clk;

  che_clock_gate u_memory_gate (
    .clk         (core_clk),
    .enable      (take_memory),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    mw_target <= held_target;
    mw_addr   <= held_addr;
    mw_data   <= held_data;
  end

  // SETTINGS
  logic settings_clk;

  che_clock_gate u_settings_gate (
    .clk         (core_clk),
    .enable      (take_image | ~core_rst_n_core),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge core_rst_n_core) begin
    if (!core_rst_n_core) begin
      set_centring      <= CENTRING_RESET;
      set_coef_class    <= COEF_RESET;
      set_fit_threshold <= FIT_RESET;
      set_ici_threshold <= ICI_RESET;
      set_bounds        <= {BOUND1_RESET, BOUND0_RESET};
      set_cp_valid      <= 1'b0;
    end else begin
      set_centring      <= image_centring;
      set_coef_class    <= image_coef_class;
      set_fit_threshold <= image_fit_threshold;
      set_ici_threshold <= image_ici_threshold;
      set_bounds        <= image_bounds;
      set_cp_valid      <= image_cp_valid;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_core) begin
    if (!core_rst_n_core) begin
      settings_loaded  <= 1'b0;
      clear_stream_err <= 1'b0;
      clear_mode_err   <= 1'b0;
    end else begin
      if (take_image) begin
        settings_loaded <= 1'b1;
      end
      clear_stream_err <= take_image & held_clear[0];
      clear_mode_err   <= take_image & held_clear[1];
    end
  end

  // SYMBOL STATUS
  logic [2:0] symbol_class;
  logic       symbol_fit_order;
  logic       symbol_ici_order;

  always_ff @(posedge core_clk or negedge core_rst_n_core) begin
    if (!core_rst_n_core) begin
      symbol_class     <= 3'd0;
      symbol_fit_order <= 1'b0;
      symbol_ici_order <= 1'b0;
    end else if (sym_valid) begin
      symbol_class     <= sym_class;
      symbol_fit_order <= sym_fit_order;
      symbol_ici_order <= sym_ici_order;
    end
  end

  // STATUS TRANSFER, CORE END
  // The snapshot has no reset and loads only with a toggle of a running link, so that a reset never changes
  // a snapshot that the ring is about to take.
  logic snapshot_acknowledge;
  logic link_running;
  logic snapshot_flip;

  che_sync u_snapshot_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_link_rst_n),
    .d     (snapshot_seen),
    .q     (snapshot_acknowledge)
  );

  assign snapshot_flip = link_running & (snapshot_acknowledge == snapshot_toggle);

  always_ff @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      link_running    <= 1'b0;
      snapshot_toggle <= 1'b0;
    end else begin
      link_running <= 1'b1;
      if (snapshot_flip) begin
        snapshot_toggle <= ~snapshot_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (snapshot_flip) begin
      snapshot_data <= {symbol_ici_order, symbol_fit_order, symbol_class, mode_err, stream_err};
    end
  end

endmodule
