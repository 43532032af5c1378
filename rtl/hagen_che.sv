// DVB-T2 channel estimator for two antenna branches, one carrier per cycle.
module hagen_che #(
  parameter int TAPS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_branch,
  input  logic [12:0] in_carrier,
  input  logic        in_symbol_start,
  input  logic [15:0] in_mode,

  output logic        est_valid,
  output logic [11:0] est_h_i,
  output logic [11:0] est_h_q,
  output logic [9:0]  est_slope_i,
  output logic [9:0]  est_slope_q,
  output logic [12:0] est_carrier,
  output logic        est_branch,
  output logic        est_fit_order,
  output logic        est_ici_order,
  output logic [2:0]  est_doppler_class,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  // core_rst_n_sram is the core reset registered at a core_clk edge. It holds the SRAM selects off and
  // resets the flops that drive SRAM pins, so that no SRAM pin changes between clock edges. The ring node
  // takes every reset that reaches a transfer at an edge of its own clock (the entry copies), so that a
  // reset of one domain never clears a register between the edges of the domain that reads it.
  logic core_rst_n_core;
  logic core_rst_n_sram;
  logic core_rst_n_link;
  logic ring_rst_n_ring;
  logic ring_rst_n_output;
  logic core_rst_n_ring;
  logic ring_rst_n_core;

  /* verilator lint_off PINCONNECTEMPTY */
  che_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (core_rst_n_core),
    .rst_n_edge  (core_rst_n_sram),
    .rst_n_entry (core_rst_n_link)
  );

  che_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (ring_rst_n_output),
    .rst_n_edge  (),
    .rst_n_entry (ring_rst_n_ring)
  );

  che_reset_sync u_core_reset_in_ring (
    .clk         (ring_clk),
    .rst_n_in    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (),
    .rst_n_edge  (),
    .rst_n_entry (core_rst_n_ring)
  );

  che_reset_sync u_ring_reset_in_core (
    .clk         (core_clk),
    .rst_n_in    (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (),
    .rst_n_edge  (),
    .rst_n_entry (ring_rst_n_core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SETTINGS AND STATUS
  logic        settings_loaded;
  logic [9:0]  set_centring;
  logic [1:0]  set_coef_class;
  logic [55:0] set_bounds;
  logic        set_cp_valid;
  logic        clear_stream_err;
  logic        clear_mode_err;
  logic        tail_cut;
  logic [2:0]  doppler_class;
  logic        fit_order;
  logic        ici_order;
  logic        stream_err;
  logic        mode_err;
  logic        start_accept;
  logic [2:0]  set_fit_threshold;
  logic [2:0]  set_ici_threshold;

  // SAMPLE STREAM
  logic        samp_valid;
  logic        samp_tag;
  logic        samp_branch;
  logic [12:0] samp_carrier;
  logic [11:0] samp_i;
  logic [11:0] samp_q;
  logic        samp_pilot_bit;
  logic        samp_last;

  // SYMBOL RECORD
  logic        sym_begin;
  logic        sym_valid;
  logic        sym_tag;
  logic [2:0]  sym_fft;
  logic [2:0]  sym_pattern;
  logic        sym_extended;
  logic [1:0]  sym_type;
  logic [3:0]  sym_pilot_phase;
  logic        sym_pn;
  logic [4:0]  sym_dx;
  logic [4:0]  sym_dy;
  logic [9:0]  sym_cmax;
  logic [12:0] sym_kmax;
  logic [1:0]  sym_boost;
  logic        sym_restart;
  logic        sym_cut;
  logic [7:0]  sym_time;
  logic [9:0]  sym_centring;
  logic        sym_sweep;
  logic [9:0]  sym_sweep_angle;
  logic [1:0]  sym_coef_class;
  logic        sym_cp_valid;
  logic [55:0] sym_bounds;
  logic        sym_fit_order;
  logic        sym_ici_order;
  logic [2:0]  sym_class;

  // COLUMN STREAM
  logic        column_read;
  logic        column_read_first;
  logic        column_read_branch;
  logic [9:0]  column_read_index;
  logic        column_valid;
  logic        column_tag;
  logic        column_branch;
  logic [9:0]  column_index;
  logic [15:0] obs_i;
  logic [15:0] obs_q;

  // TRAJECTORY STORE
  logic        replay_request;
  logic [1:0]  replay_column;
  logic        replay_branch;
  logic        replay_grant;
  logic        write_valid;
  logic [1:0]  write_slot;
  logic [31:0] write_data;
  logic [31:0] slot_data0;
  logic [31:0] slot_data1;
  logic [31:0] slot_data2;

  // FIT STREAM
  logic        fit_valid;
  logic        fit_tag;
  logic        fit_branch;
  logic [9:0]  fit_column;
  logic [15:0] fit_h_i;
  logic [15:0] fit_h_q;
  logic [15:0] fit_g_i;
  logic [15:0] fit_g_q;

  // RING MEMORY WRITES
  logic        mw_valid;
  logic        mw_target;
  logic [7:0]  mw_addr;
  logic [31:0] mw_data;
  logic        mw_done_cp;
  logic        mw_done_coef;

  che_pilot_extract u_pilot_extract (
    .clk                (core_clk),
    .rst_n              (core_rst_n_core),
    .sram_rst_n         (core_rst_n_sram),
    .in_valid           (in_valid),
    .in_i               (in_i),
    .in_q               (in_q),
    .in_branch          (in_branch),
    .in_carrier         (in_carrier),
    .in_symbol_start    (in_symbol_start),
    .in_mode            (in_mode),
    .settings_loaded    (settings_loaded),
    .set_centring       (set_centring),
    .set_coef_class     (set_coef_class),
    .set_bounds         (set_bounds),
    .set_cp_valid       (set_cp_valid),
    .clear_stream_err   (clear_stream_err),
    .clear_mode_err     (clear_mode_err),
    .tail_drop          (tail_cut),
    .doppler_class      (doppler_class),
    .fit_order          (fit_order),
    .ici_order          (ici_order),
    .stream_err         (stream_err),
    .mode_err           (mode_err),
    .start_accept       (start_accept),
    .samp_valid         (samp_valid),
    .samp_tag           (samp_tag),
    .samp_branch        (samp_branch),
    .samp_carrier       (samp_carrier),
    .samp_i             (samp_i),
    .samp_q             (samp_q),
    .samp_pilot_bit     (samp_pilot_bit),
    .samp_last          (samp_last),
    .sym_begin          (sym_begin),
    .sym_valid          (sym_valid),
    .sym_tag            (sym_tag),
    .sym_fft            (sym_fft),
    .sym_pattern        (sym_pattern),
    .sym_extended       (sym_extended),
    .sym_type           (sym_type),
    .sym_pilot_phase    (sym_pilot_phase),
    .sym_pn             (sym_pn),
    .sym_dx             (sym_dx),
    .sym_dy             (sym_dy),
    .sym_cmax           (sym_cmax),
    .sym_kmax           (sym_kmax),
    .sym_boost          (sym_boost),
    .sym_restart        (sym_restart),
    .sym_cut            (sym_cut),
    .sym_time           (sym_time),
    .sym_centring       (sym_centring),
    .sym_sweep          (sym_sweep),
    .sym_sweep_angle    (sym_sweep_angle),
    .sym_coef_class     (sym_coef_class),
    .sym_cp_valid       (sym_cp_valid),
    .sym_bounds         (sym_bounds),
    .sym_fit_order      (sym_fit_order),
    .sym_ici_order      (sym_ici_order),
    .sym_class          (sym_class),
    .column_read        (column_read),
    .column_read_first  (column_read_first),
    .column_read_branch (column_read_branch),
    .column_read_index  (column_read_index),
    .column_valid       (column_valid),
    .column_tag         (column_tag),
    .column_branch      (column_branch),
    .column_index       (column_index),
    .obs_i              (obs_i),
    .obs_q              (obs_q)
  );

  che_traj_store #(.TAPS (TAPS)) u_traj_store (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sram),
    .test_enable        (scan_en),
    .sym_restart        (sym_restart),
    .sym_sweep          (sym_sweep),
    .sym_sweep_angle    (sym_sweep_angle),
    .sym_dx             (sym_dx),
    .sym_cmax           (sym_cmax),
    .column_read        (column_read),
    .column_read_first  (column_read_first),
    .column_read_branch (column_read_branch),
    .column_read_index  (column_read_index),
    .replay_request     (replay_request),
    .replay_column      (replay_column),
    .replay_branch      (replay_branch),
    .replay_grant       (replay_grant),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_data         (write_data),
    .slot_data0         (slot_data0),
    .slot_data1         (slot_data1),
    .slot_data2         (slot_data2)
  );

  che_traj_fit #(.TAPS (TAPS)) u_traj_fit (
    .clk            (core_clk),
    .rst_n          (core_rst_n_core),
    .sram_rst_n     (core_rst_n_sram),
    .test_enable    (scan_en),
    .sym_begin      (sym_begin),
    .sym_valid      (sym_valid),
    .sym_restart    (sym_restart),
    .sym_type       (sym_type),
    .sym_pilot_phase (sym_pilot_phase),
    .sym_dy         (sym_dy),
    .sym_cmax       (sym_cmax),
    .sym_boost      (sym_boost),
    .sym_time       (sym_time),
    .sym_fit_order  (sym_fit_order),
    .column_valid   (column_valid),
    .column_tag     (column_tag),
    .column_branch  (column_branch),
    .column_index   (column_index),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .replay_request (replay_request),
    .replay_column  (replay_column),
    .replay_branch  (replay_branch),
    .replay_grant   (replay_grant),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .slot_data0     (slot_data0),
    .slot_data1     (slot_data1),
    .slot_data2     (slot_data2),
    .fit_valid      (fit_valid),
    .fit_tag        (fit_tag),
    .fit_branch     (fit_branch),
    .fit_column     (fit_column),
    .fit_h_i        (fit_h_i),
    .fit_h_q        (fit_h_q),
    .fit_g_i        (fit_g_i),
    .fit_g_q        (fit_g_q)
  );

  che_doppler u_doppler (
    .clk            (core_clk),
    .rst_n          (core_rst_n_core),
    .sram_rst_n     (core_rst_n_sram),
    .test_enable    (scan_en),
    .samp_valid     (samp_valid),
    .samp_branch    (samp_branch),
    .samp_carrier   (samp_carrier),
    .samp_i         (samp_i),
    .samp_q         (samp_q),
    .samp_pilot_bit (samp_pilot_bit),
    .samp_last      (samp_last),
    .sym_valid      (sym_valid),
    .sym_type       (sym_type),
    .sym_kmax       (sym_kmax),
    .sym_cp_valid   (sym_cp_valid),
    .sym_restart    (sym_restart),
    .sym_bounds     (sym_bounds),
    .mw_valid       (mw_valid),
    .mw_target      (mw_target),
    .mw_addr        (mw_addr),
    .mw_data        (mw_data),
    .mw_done_cp     (mw_done_cp),
    .doppler_class  (doppler_class)
  );

  che_order_select u_order_select (
    .clk           (core_clk),
    .rst_n         (core_rst_n_core),
    .start_accept  (start_accept),
    .doppler_class (doppler_class),
    .fit_threshold (set_fit_threshold),
    .ici_threshold (set_ici_threshold),
    .fit_order     (fit_order),
    .ici_order     (ici_order)
  );

  che_freq_interp #(.TAPS (TAPS)) u_freq_interp (
    .clk               (core_clk),
    .rst_n             (core_rst_n_core),
    .sram_rst_n        (core_rst_n_sram),
    .test_enable       (scan_en),
    .sym_valid         (sym_valid),
    .sym_tag           (sym_tag),
    .sym_dx            (sym_dx),
    .sym_cmax          (sym_cmax),
    .sym_centring      (sym_centring),
    .sym_coef_class    (sym_coef_class),
    .sym_fit_order     (sym_fit_order),
    .sym_ici_order     (sym_ici_order),
    .sym_class         (sym_class),
    .fit_valid         (fit_valid),
    .fit_tag           (fit_tag),
    .fit_branch        (fit_branch),
    .fit_column        (fit_column),
    .fit_h_i           (fit_h_i),
    .fit_h_q           (fit_h_q),
    .fit_g_i           (fit_g_i),
    .fit_g_q           (fit_g_q),
    .mw_valid          (mw_valid),
    .mw_target         (mw_target),
    .mw_addr           (mw_addr),
    .mw_data           (mw_data),
    .mw_done_coef      (mw_done_coef),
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
    .tail_cut          (tail_cut)
  );

  che_ring_node #(.TAPS (TAPS)) u_ring_node (
    .ring_clk          (ring_clk),
    .core_clk          (core_clk),
    .ring_rst_n_ring   (ring_rst_n_ring),
    .ring_rst_n_output (ring_rst_n_output),
    .core_rst_n_ring   (core_rst_n_ring),
    .core_rst_n_core   (core_rst_n_core),
    .core_rst_n_link   (core_rst_n_link),
    .ring_rst_n_core   (ring_rst_n_core),
    .test_enable       (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .settings_loaded   (settings_loaded),
    .set_centring      (set_centring),
    .set_coef_class    (set_coef_class),
    .set_fit_threshold (set_fit_threshold),
    .set_ici_threshold (set_ici_threshold),
    .set_bounds        (set_bounds),
    .set_cp_valid      (set_cp_valid),
    .clear_stream_err  (clear_stream_err),
    .clear_mode_err    (clear_mode_err),
    .mw_valid          (mw_valid),
    .mw_target         (mw_target),
    .mw_addr           (mw_addr),
    .mw_data           (mw_data),
    .mw_done_coef      (mw_done_coef),
    .mw_done_cp        (mw_done_cp),
    .stream_err        (stream_err),
    .mode_err          (mode_err),
    .sym_valid         (sym_valid),
    .sym_class         (sym_class),
    .sym_fit_order     (sym_fit_order),
    .sym_ici_order     (sym_ici_order)
  );


  // Chains are stitched after placement, so the RTL ties the scan outputs low.
  assign scan_out = 9'd0;

endmodule
