module rake_rx #(
    parameter int NUM_FINGERS = 4
) (
    // core clock and reset
    input  logic        clk_core,
    input  logic        rst_core_n,

    // samples
    input  logic        clk_fe,
    input  logic        rst_fe_n,
    input  logic        samp_valid,
    input  logic [19:0] samp_data,

    // soft symbols
    output logic        sym_valid,
    output logic [39:0] sym_data,
    input  logic        sym_ready,

    // apb
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    localparam int F = NUM_FINGERS;

    // reset synchronizers, one per domain
    logic core_rst_n;
    logic fe_rst_n;
    logic apb_rst_n;

    reset_sync u_reset_sync_core (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_reset_sync_fe (
        .clk       (clk_fe),
        .rst_n_in  (rst_fe_n),
        .test_mode (test_mode),
        .rst_n_out (fe_rst_n)
    );

    reset_sync u_reset_sync_apb (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // Each reset seen in the other domains it reaches. These copies are not
    // cleared by the receiving domain's reset, so that they still tell the
    // other side's state while the receiving domain is itself in reset.
    logic fe_run_core;
    logic apb_run_core;
    logic core_run_apb;

    sync_cell u_sync_fe_reset_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (rst_fe_n),
        .q     (fe_run_core)
    );

    sync_cell u_sync_apb_reset_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (presetn),
        .q     (apb_run_core)
    );

    sync_cell u_sync_core_reset_apb (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (core_run_apb)
    );

    // frame timing
    logic             frame_run;
    logic [6:0]       slot;
    logic [8:0]       wr_addr;
    logic [14:0]      chip_count;
    logic [14:0]      comb_chip;
    logic             apply;
    logic             apply_next;
    logic [9:0]       slew_next;
    logic             clearing;
    logic [8:0]       clear_addr;
    logic [5:0][31:0] chip_word;
    logic             evt_bad_tag;
    logic             evt_missed_chip;
    logic             evt_slip;

    sample_frontend u_sample_frontend (
        .clk_fe          (clk_fe),
        .fe_rst_n        (fe_rst_n),
        .samp_valid      (samp_valid),
        .samp_data       (samp_data),
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .fe_run          (fe_run_core),
        .slew_next       (slew_next),
        .frame_run       (frame_run),
        .slot            (slot),
        .wr_addr         (wr_addr),
        .chip_count      (chip_count),
        .comb_chip       (comb_chip),
        .apply           (apply),
        .apply_next      (apply_next),
        .clearing        (clearing),
        .clear_addr      (clear_addr),
        .chip_word       (chip_word),
        .evt_bad_tag     (evt_bad_tag),
        .evt_missed_chip (evt_missed_chip),
        .evt_slip        (evt_slip)
    );

    // applied configuration
    logic            cfg_search_en;
    logic            cfg_nlms_en;
    logic            cfg_track_en;
    logic [8:0]      cfg_w0;
    logic [2:0][8:0] cfg_pn_offset;
    logic [8:0]      cfg_pn_offset_list [3];
    logic [3:0]      cfg_dwell;
    logic [31:0]     cfg_thresh_low;
    logic [31:0]     cfg_thresh_high;
    logic [5:0]      cfg_spacing;
    logic [3:0]      cfg_drop_count;
    logic [3:0]      cfg_mu_shift;
    logic [7:0]      cfg_pilot_amp;
    logic [15:0]     cfg_track_thresh;
    logic [3:0]      cfg_scale;
    logic            pn_change_next;
    logic            w0_change_next;

    for (genvar k = 0; k < 3; k++) begin : g_pn_offset
        assign cfg_pn_offset_list[k] = cfg_pn_offset[k];
    end

    // read broadcast
    logic [191:0]    buf_data;
    logic [31:0]     buf_data_list [6];
    logic [F*9-1:0]  fing_addr_a;
    logic [F*9-1:0]  fing_addr_b;
    logic            srch_rd_en;
    logic [2:0]      srch_rd_stream;
    logic [8:0]      srch_rd_addr;

    // stream s is antenna s / 3, carrier s % 3
    for (genvar s = 0; s < 6; s++) begin : g_chip_buffer
        chip_buffer #(
            .STREAM      (s),
            .NUM_FINGERS (F)
        ) u_chip_buffer (
            .clk            (clk_core),
            .rst_n          (core_rst_n),
            .frame_run      (frame_run),
            .slot           (slot),
            .wr_addr        (wr_addr),
            .clearing       (clearing),
            .clear_addr     (clear_addr),
            .chip_word      (chip_word[s]),
            .fing_addr_a    (fing_addr_a),
            .fing_addr_b    (fing_addr_b),
            .srch_rd_en     (srch_rd_en),
            .srch_rd_stream (srch_rd_stream),
            .srch_rd_addr   (srch_rd_addr),
            .rd_data        (buf_data_list[s])
        );

        assign buf_data[32*s +: 32] = buf_data_list[s];
    end

    // searcher
    logic        dwell_start;
    logic        final_valid;
    logic [9:0]  final_h;
    logic [31:0] final_energy;
    logic        dwell_done;
    logic [8:0]  dwell_w0;

    searcher #(
        .NUM_FINGERS (F)
    ) u_searcher (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .frame_run      (frame_run),
        .slot           (slot),
        .wr_addr        (wr_addr),
        .comb_chip      (comb_chip),
        .apply          (apply),
        .apply_next     (apply_next),
        .slew_next      (slew_next),
        .clearing       (clearing),
        .clear_addr     (clear_addr),
        .cfg_w0         (cfg_w0),
        .cfg_pn_offset  (cfg_pn_offset_list),
        .cfg_search_en  (cfg_search_en),
        .cfg_dwell      (cfg_dwell),
        .pn_change_next (pn_change_next),
        .w0_change_next (w0_change_next),
        .buf_data       (buf_data_list),
        .srch_rd_en     (srch_rd_en),
        .srch_rd_stream (srch_rd_stream),
        .srch_rd_addr   (srch_rd_addr),
        .dwell_start    (dwell_start),
        .final_valid    (final_valid),
        .final_h        (final_h),
        .final_energy   (final_energy),
        .dwell_done     (dwell_done),
        .dwell_w0       (dwell_w0)
    );

    // fingers
    logic [2:0]       pn_i;
    logic [2:0]       pn_q;
    logic [F-1:0]     active;
    logic [F-1:0]     included;
    logic [9:0]       delay [F];
    logic [19:0]      early [F];
    logic [19:0]      late [F];
    logic [63:0]      tap_rdata [F];
    logic [F-1:0]     cmd_valid;
    logic [F-1:0]     cmd_op;
    logic [9:0]       cmd_delay [F];
    logic [1:0]       cmd_shift [F];
    logic [F-1:0]     cmd_assign;
    logic [F-1:0]     tap_en;
    logic [F-1:0]     tap_we;
    logic [4:0]       tap_index [F];
    logic [63:0]      tap_wdata [F];
    logic [F*36-1:0]  est_i;
    logic [F*36-1:0]  est_q;
    logic [9:0]       saved_valid;
    logic [3:0]       miss_count [F];
    logic [F-1:0][9:0] finger_delay;
    logic [F-1:0][3:0] finger_miss_count;

    for (genvar f = 0; f < F; f++) begin : g_finger
        finger #(
            .INDEX (f)
        ) u_finger (
            .clk           (clk_core),
            .rst_n         (core_rst_n),
            .test_mode     (test_mode),
            .frame_run     (frame_run),
            .slot          (slot),
            .wr_addr       (wr_addr),
            .comb_chip     (comb_chip),
            .buf_data      (buf_data),
            .pn_i          (pn_i),
            .pn_q          (pn_q),
            .cfg_mu_shift  (cfg_mu_shift),
            .cfg_pilot_amp (cfg_pilot_amp),
            .cfg_nlms_en   (cfg_nlms_en),
            .cmd_valid     (cmd_valid[f]),
            .cmd_op        (cmd_op[f]),
            .cmd_delay     (cmd_delay[f]),
            .cmd_shift     (cmd_shift[f]),
            .cmd_assign    (cmd_assign[f]),
            .tap_en        (tap_en[f]),
            .tap_we        (tap_we[f]),
            .tap_index     (tap_index[f]),
            .tap_wdata     (tap_wdata[f]),
            .tap_rdata     (tap_rdata[f]),
            .fing_addr_a   (fing_addr_a[9*f +: 9]),
            .fing_addr_b   (fing_addr_b[9*f +: 9]),
            .active        (active[f]),
            .included      (included[f]),
            .delay         (delay[f]),
            .early         (early[f]),
            .late          (late[f]),
            .est_i         (est_i[36*f +: 36]),
            .est_q         (est_q[36*f +: 36])
        );

        assign finger_delay[f]      = delay[f];
        assign finger_miss_count[f] = miss_count[f];
    end

    // finger manager
    finger_manager #(
        .NUM_FINGERS (F)
    ) u_finger_manager (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .frame_run        (frame_run),
        .slot             (slot),
        .comb_chip        (comb_chip),
        .apply_next       (apply_next),
        .slew_next        (slew_next),
        .clearing         (clearing),
        .clear_addr       (clear_addr),
        .cfg_thresh_low   (cfg_thresh_low),
        .cfg_thresh_high  (cfg_thresh_high),
        .cfg_spacing      (cfg_spacing),
        .cfg_drop_count   (cfg_drop_count),
        .cfg_track_en     (cfg_track_en),
        .cfg_track_thresh (cfg_track_thresh),
        .pn_change_next   (pn_change_next),
        .dwell_start      (dwell_start),
        .final_valid      (final_valid),
        .final_h          (final_h),
        .final_energy     (final_energy),
        .dwell_done       (dwell_done),
        .dwell_w0         (dwell_w0),
        .active           (active),
        .included         (included),
        .delay            (delay),
        .early            (early),
        .late             (late),
        .tap_rdata        (tap_rdata),
        .cmd_valid        (cmd_valid),
        .cmd_op           (cmd_op),
        .cmd_delay        (cmd_delay),
        .cmd_shift        (cmd_shift),
        .cmd_assign       (cmd_assign),
        .tap_en           (tap_en),
        .tap_we           (tap_we),
        .tap_index        (tap_index),
        .tap_wdata        (tap_wdata),
        .saved_valid      (saved_valid),
        .miss_count       (miss_count)
    );

    // combiner
    logic overflow_event;

    combiner #(
        .NUM_FINGERS (F)
    ) u_combiner (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .frame_run      (frame_run),
        .slot           (slot),
        .comb_chip      (comb_chip),
        .apply          (apply),
        .est_i          (est_i),
        .est_q          (est_q),
        .cfg_scale      (cfg_scale),
        .cfg_pn_offset  (cfg_pn_offset),
        .pn_i           (pn_i),
        .pn_q           (pn_q),
        .sym_valid      (sym_valid),
        .sym_data       (sym_data),
        .sym_ready      (sym_ready),
        .overflow_event (overflow_event)
    );

    // apb
    logic        req_valid;
    logic        req_write;
    logic [11:0] req_addr;
    logic [31:0] req_wdata;
    logic        resp_valid;
    logic [31:0] resp_rdata;
    logic        resp_err;

    apb_bridge u_apb_bridge (
        .pclk         (pclk),
        .apb_rst_n    (apb_rst_n),
        .core_run_apb (core_run_apb),
        .paddr        (paddr),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .pwdata       (pwdata),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .apb_run_core (apb_run_core),
        .req_valid    (req_valid),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .resp_valid   (resp_valid),
        .resp_rdata   (resp_rdata),
        .resp_err     (resp_err)
    );

    regfile #(
        .NUM_FINGERS (F)
    ) u_regfile (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .req_valid         (req_valid),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .resp_valid        (resp_valid),
        .resp_rdata        (resp_rdata),
        .resp_err          (resp_err),
        .frame_run         (frame_run),
        .clearing          (clearing),
        .chip_count        (chip_count),
        .apply_next        (apply_next),
        .evt_bad_tag       (evt_bad_tag),
        .evt_missed_chip   (evt_missed_chip),
        .evt_slip          (evt_slip),
        .overflow_event    (overflow_event),
        .finger_active     (active),
        .finger_included   (included),
        .finger_delay      (finger_delay),
        .finger_miss_count (finger_miss_count),
        .saved_valid       (saved_valid),
        .cfg_search_en     (cfg_search_en),
        .cfg_nlms_en       (cfg_nlms_en),
        .cfg_track_en      (cfg_track_en),
        .cfg_w0            (cfg_w0),
        .cfg_pn_offset     (cfg_pn_offset),
        .cfg_dwell         (cfg_dwell),
        .cfg_thresh_low    (cfg_thresh_low),
        .cfg_thresh_high   (cfg_thresh_high),
        .cfg_spacing       (cfg_spacing),
        .cfg_drop_count    (cfg_drop_count),
        .cfg_mu_shift      (cfg_mu_shift),
        .cfg_pilot_amp     (cfg_pilot_amp),
        .cfg_track_thresh  (cfg_track_thresh),
        .cfg_scale         (cfg_scale),
        .slew_next         (slew_next),
        .pn_change_next    (pn_change_next),
        .w0_change_next    (w0_change_next)
    );

    // scan chains are stitched after placement
    assign scan_out = '0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic scan_unused;
    assign scan_unused = scan_en ^ (^scan_in);
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
