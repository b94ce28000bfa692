module finger_manager #(
    parameter int NUM_FINGERS = 6
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // frame timing
    input  logic                   frame_run,
    input  logic [6:0]             slot,
    /* verilator lint_off UNUSEDSIGNAL */
    // only the chip within the half-slot is needed here
    input  logic [14:0]            comb_chip,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                   apply_next,
    input  logic [9:0]             slew_next,
    input  logic                   clearing,
    input  logic [8:0]             clear_addr,

    // configuration
    input  logic [31:0]            cfg_thresh_low,
    input  logic [31:0]            cfg_thresh_high,
    input  logic [5:0]             cfg_spacing,
    input  logic [3:0]             cfg_drop_count,
    input  logic                   cfg_track_en,
    input  logic [15:0]            cfg_track_thresh,
    input  logic                   pn_change_next,

    // searcher
    input  logic                   dwell_start,
    input  logic                   final_valid,
    input  logic [9:0]             final_h,
    input  logic [31:0]            final_energy,
    input  logic                   dwell_done,
    input  logic [8:0]             dwell_w0,

    // fingers
    input  logic [NUM_FINGERS-1:0] active,
    input  logic [NUM_FINGERS-1:0] included,
    input  logic [9:0]             delay [NUM_FINGERS],
    input  logic [19:0]            early [NUM_FINGERS],
    input  logic [19:0]            late [NUM_FINGERS],
    input  logic [63:0]            tap_rdata [NUM_FINGERS],
    output logic [NUM_FINGERS-1:0] cmd_valid,
    output logic [NUM_FINGERS-1:0] cmd_op,
    output logic [9:0]             cmd_delay [NUM_FINGERS],
    output logic [1:0]             cmd_shift [NUM_FINGERS],
    output logic [NUM_FINGERS-1:0] cmd_assign,
    output logic [NUM_FINGERS-1:0] tap_en,
    output logic [NUM_FINGERS-1:0] tap_we,
    output logic [4:0]             tap_index [NUM_FINGERS],
    output logic [63:0]            tap_wdata [NUM_FINGERS],

    // status
    output logic [9:0]             saved_valid,
    output logic [3:0]             miss_count [NUM_FINGERS]
);

    localparam int F = NUM_FINGERS;
    localparam int FINGER_BITS = (NUM_FINGERS > 4) ? 3 : (NUM_FINGERS > 2) ? 2 : 1;
    localparam logic [FINGER_BITS-1:0] LAST_FINGER = FINGER_BITS'(NUM_FINGERS - 1);
    localparam logic [63:0] DEFAULT_TAP = {16'd0, 16'd8192, 16'd0, 16'd8192};

    // |a - b| < spacing
    function automatic logic within_spacing(input logic [10:0] a, input logic [9:0] b, input logic [5:0] spacing);
        return ({1'b0, a} + {6'd0, spacing} > {2'b00, b}) && ({2'b00, b} + {6'd0, spacing} > {1'b0, a});
    endfunction

    function automatic logic [FINGER_BITS-1:0] first_finger(input logic [F-1:0] mask);
        logic [FINGER_BITS-1:0] index;
        index = '0;
        for (int f = F - 1; f >= 0; f--)
            if (mask[f])
                index = FINGER_BITS'(f);
        return index;
    endfunction

    // peak list
    logic [7:0]  entry_valid;
    logic [9:0]  entry_h [8];
    logic [31:0] entry_energy [8];

    peak_list u_peak_list (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (dwell_start),
        .in_valid     (final_valid),
        .in_h         (final_h),
        .in_energy    (final_energy),
        .thresh_low   (cfg_thresh_low),
        .spacing      (cfg_spacing),
        .entry_valid  (entry_valid),
        .entry_h      (entry_h),
        .entry_energy (entry_energy)
    );

    // frames of interest
    logic decide_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_frame <= 1'b0;
        end else begin
            decide_frame <= frame_run && (slot == 7'd0) && (comb_chip[9:0] == 10'd1008);
        end
    end

    // a finished dwell waits for the next apply frame
    logic result_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_ready <= 1'b0;
        else if (apply_next)
            result_ready <= 1'b0;
        else if (dwell_done)
            result_ready <= 1'b1;
    end

    // saved tap sets
    logic [9:0] set_valid;
    logic [9:0] set_tag [10];
    logic [3:0] set_pointer;

    assign saved_valid = set_valid;

    // assignment steps
    typedef enum logic [3:0] {
        DECIDE_IDLE,
        DECIDE_CONFIRM_SCAN,
        DECIDE_CONFIRM,
        DECIDE_PICK_SCAN,
        DECIDE_PICK,
        DECIDE_SAVE_CHECK,
        DECIDE_SAVE_SCAN,
        DECIDE_SAVE,
        DECIDE_LOAD_CHECK,
        DECIDE_LOAD_SCAN,
        DECIDE_LOAD,
        DECIDE_DONE
    } decide_state_t;

    decide_state_t          decide_state;
    logic [FINGER_BITS-1:0] finger;
    logic [3:0]             scan_count;
    logic [3:0]             scan_items;
    logic [9:0]             probe_delay;
    logic [F-1:0]           active_then;
    logic [7:0]             unused;
    logic                   plan_ready;

    // plan per finger
    logic [F-1:0] dropped;
    logic [F-1:0] assigned;
    logic [9:0]   plan_delay [F];
    logic [3:0]   plan_miss [F];
    logic [F-1:0] save_en;
    logic [3:0]   save_set [F];
    logic [F-1:0] load_en;
    logic [3:0]   load_set [F];
    logic [F-1:0] default_load;

    // sets as the plan leaves them
    logic [9:0] work_valid;
    logic [9:0] work_tag [10];
    logic [3:0] work_pointer;

    // scan pipeline, stages a to d
    logic        item_valid;
    logic [3:0]  item_index;
    logic        item_flag;
    logic        item_is_entry;
    logic [9:0]  item_value;
    logic [31:0] item_energy;

    logic        formed_valid;
    logic [3:0]  formed_index;
    logic        formed_flag;
    logic [10:0] formed_delay;
    logic [31:0] formed_energy;
    logic [9:0]  formed_h;

    logic        judged_valid;
    logic [3:0]  judged_index;
    logic        judged_flag;
    logic        judged_near;
    logic        judged_in_range;
    logic        judged_eligible;
    logic [9:0]  judged_delay;
    logic [31:0] judged_energy;
    logic [9:0]  judged_h;

    logic [7:0]  near;
    logic        best_found;
    logic [2:0]  best_index;
    logic [31:0] best_energy;
    logic [9:0]  best_h;
    logic [9:0]  best_delay;
    logic        match_found;
    logic [3:0]  match_index;
    logic        invalid_found;
    logic [3:0]  invalid_index;

    logic                   judged_better;
    logic [F-1:0]           free_left;
    logic [FINGER_BITS-1:0] free_finger;
    logic [3:0]             save_target;

    assign judged_better = !best_found
                        || (judged_energy > best_energy)
                        || (judged_energy == best_energy && judged_h < best_h);
    assign free_left     = (~active_then | dropped) & ~assigned;
    assign free_finger   = first_finger(free_left);
    assign save_target   = match_found ? match_index : invalid_found ? invalid_index : work_pointer;

    // values of the finger in hand
    logic       this_active;
    logic       this_dropped;
    logic       this_assigned;
    logic [3:0] this_miss;
    logic [9:0] this_delay;
    logic [9:0] this_plan_delay;
    logic [9:0] next_delay;

    always_comb begin
        this_active     = 1'b0;
        this_dropped    = 1'b0;
        this_assigned   = 1'b0;
        this_miss       = '0;
        this_delay      = '0;
        this_plan_delay = '0;
        next_delay      = '0;
        for (int f = 0; f < F; f++) begin
            if (FINGER_BITS'(f) == finger) begin
                this_active     = active_then[f];
                this_dropped    = dropped[f];
                this_assigned   = assigned[f];
                this_miss       = miss_count[f];
                this_delay      = delay[f];
                this_plan_delay = plan_delay[f];
            end
            if (FINGER_BITS'(f) == finger + 1'b1)
                next_delay = delay[f];
        end
    end

    always_comb begin
        case (decide_state)
            DECIDE_SAVE_SCAN,
            DECIDE_LOAD_SCAN: scan_items = 4'd10;
            default:          scan_items = 4'd8;
        endcase
    end

    // stages b and c
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            formed_valid <= 1'b0;
            judged_valid <= 1'b0;
        end else begin
            formed_valid <= item_valid;
            judged_valid <= formed_valid;
        end
    end

    always_ff @(posedge clk) begin
        formed_index  <= item_index;
        formed_flag   <= item_flag;
        formed_delay  <= item_is_entry ? {1'b0, dwell_w0, 1'b0} + {1'b0, item_value} : {1'b0, item_value};
        formed_energy <= item_energy;
        formed_h      <= item_value;

        judged_index    <= formed_index;
        judged_flag     <= formed_flag;
        judged_near     <= within_spacing(formed_delay, probe_delay, cfg_spacing);
        judged_in_range <= (formed_delay >= 11'd4) && (formed_delay <= 11'd1018);
        judged_eligible <= (formed_energy >= cfg_thresh_high);
        judged_delay    <= formed_delay[9:0];
        judged_energy   <= formed_energy;
        judged_h        <= formed_h;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_state  <= DECIDE_IDLE;
            finger        <= '0;
            scan_count    <= '0;
            probe_delay   <= '0;
            active_then   <= '0;
            unused        <= '0;
            plan_ready    <= 1'b0;
            dropped       <= '0;
            assigned      <= '0;
            save_en       <= '0;
            load_en       <= '0;
            default_load  <= '0;
            work_valid    <= '0;
            work_pointer  <= '0;
            item_valid    <= 1'b0;
            item_index    <= '0;
            item_flag     <= 1'b0;
            item_is_entry <= 1'b0;
            item_value    <= '0;
            item_energy   <= '0;
            near          <= '0;
            best_found    <= 1'b0;
            best_index    <= '0;
            best_energy   <= '0;
            best_h        <= '0;
            best_delay    <= '0;
            match_found   <= 1'b0;
            match_index   <= '0;
            invalid_found <= 1'b0;
            invalid_index <= '0;
            for (int f = 0; f < F; f++) begin
                plan_delay[f] <= '0;
                plan_miss[f]  <= '0;
                save_set[f]   <= '0;
                load_set[f]   <= '0;
            end
            for (int m = 0; m < 10; m++)
                work_tag[m] <= '0;
        end else if (apply_next) begin
            decide_state <= DECIDE_IDLE;
            plan_ready   <= 1'b0;
            item_valid   <= 1'b0;
        end else begin
            // stage a
            item_valid <= 1'b0;
            case (decide_state)
                DECIDE_CONFIRM_SCAN,
                DECIDE_PICK_SCAN,
                DECIDE_SAVE_SCAN,
                DECIDE_LOAD_SCAN: begin
                    item_valid <= (scan_count < scan_items);
                    item_index <= scan_count;
                    scan_count <= scan_count + 4'd1;
                    if (scan_items == 4'd8) begin
                        item_is_entry <= 1'b1;
                        item_flag     <= entry_valid[scan_count[2:0]] && unused[scan_count[2:0]];
                        item_value    <= entry_h[scan_count[2:0]];
                        item_energy   <= entry_energy[scan_count[2:0]];
                    end else if (scan_count < 4'd10) begin
                        item_is_entry <= 1'b0;
                        item_flag     <= work_valid[scan_count];
                        item_value    <= work_tag[scan_count];
                    end
                end
                default: ;
            endcase

            // stage d
            if (judged_valid) begin
                case (decide_state)
                    DECIDE_CONFIRM_SCAN: begin
                        if (judged_flag && judged_in_range && judged_near)
                            near[judged_index[2:0]] <= 1'b1;
                    end
                    DECIDE_PICK_SCAN: begin
                        if (judged_flag && judged_in_range && judged_eligible && judged_better) begin
                            best_found  <= 1'b1;
                            best_index  <= judged_index[2:0];
                            best_energy <= judged_energy;
                            best_h      <= judged_h;
                            best_delay  <= judged_delay;
                        end
                    end
                    DECIDE_SAVE_SCAN,
                    DECIDE_LOAD_SCAN: begin
                        if (judged_flag && judged_near && !match_found) begin
                            match_found <= 1'b1;
                            match_index <= judged_index;
                        end
                        if (!judged_flag && !invalid_found) begin
                            invalid_found <= 1'b1;
                            invalid_index <= judged_index;
                        end
                    end
                    default: ;
                endcase
            end

            // steps
            case (decide_state)
                DECIDE_IDLE: begin
                    if (decide_frame && result_ready) begin
                        decide_state <= DECIDE_CONFIRM_SCAN;
                        finger       <= '0;
                        scan_count   <= '0;
                        probe_delay  <= delay[0];
                        active_then  <= active;
                        unused       <= 8'hff;
                        near         <= '0;
                        dropped      <= '0;
                        assigned     <= '0;
                        save_en      <= '0;
                        load_en      <= '0;
                        default_load <= '0;
                        work_valid   <= set_valid;
                        work_tag     <= set_tag;
                        work_pointer <= set_pointer;
                    end
                end

                // 1. confirm active fingers, count misses
                DECIDE_CONFIRM_SCAN: begin
                    if (scan_count == scan_items + 4'd2)
                        decide_state <= DECIDE_CONFIRM;
                end
                DECIDE_CONFIRM: begin
                    if (!this_active) begin
                        plan_miss[finger] <= this_miss;
                    end else if (near != 8'd0) begin
                        plan_miss[finger] <= '0;
                        unused            <= unused & ~near;
                    end else if (this_miss + 4'd1 >= cfg_drop_count) begin
                        plan_miss[finger] <= this_miss + 4'd1;
                        dropped[finger]   <= 1'b1;
                    end else begin
                        plan_miss[finger] <= this_miss + 4'd1;
                    end
                    near       <= '0;
                    scan_count <= '0;
                    if (finger == LAST_FINGER) begin
                        best_found   <= 1'b0;
                        decide_state <= DECIDE_PICK_SCAN;
                    end else begin
                        finger       <= finger + 1'b1;
                        probe_delay  <= next_delay;
                        decide_state <= DECIDE_CONFIRM_SCAN;
                    end
                end

                // 2. strongest unused entries to free fingers
                DECIDE_PICK_SCAN: begin
                    if (scan_count == scan_items + 4'd2)
                        decide_state <= DECIDE_PICK;
                end
                DECIDE_PICK: begin
                    scan_count <= '0;
                    best_found <= 1'b0;
                    if (best_found && free_left != '0) begin
                        assigned[free_finger]   <= 1'b1;
                        plan_delay[free_finger] <= best_delay;
                        plan_miss[free_finger]  <= '0;
                        unused[best_index]      <= 1'b0;
                        decide_state            <= DECIDE_PICK_SCAN;
                    end else begin
                        finger       <= '0;
                        decide_state <= DECIDE_SAVE_CHECK;
                    end
                end

                // 3. saves of dropped fingers
                DECIDE_SAVE_CHECK: begin
                    scan_count    <= '0;
                    match_found   <= 1'b0;
                    invalid_found <= 1'b0;
                    probe_delay   <= this_delay;
                    if (this_dropped) begin
                        decide_state <= DECIDE_SAVE_SCAN;
                    end else if (finger == LAST_FINGER) begin
                        finger       <= '0;
                        decide_state <= DECIDE_LOAD_CHECK;
                    end else begin
                        finger <= finger + 1'b1;
                    end
                end
                DECIDE_SAVE_SCAN: begin
                    if (scan_count == scan_items + 4'd2)
                        decide_state <= DECIDE_SAVE;
                end
                DECIDE_SAVE: begin
                    if (!match_found && !invalid_found)
                        work_pointer <= (work_pointer == 4'd9) ? 4'd0 : work_pointer + 4'd1;
                    work_valid[save_target] <= 1'b1;
                    work_tag[save_target]   <= probe_delay;
                    save_set[finger]        <= save_target;
                    // a later save into the same set makes an earlier one pointless
                    for (int f = 0; f < F; f++) begin
                        if (FINGER_BITS'(f) == finger)
                            save_en[f] <= 1'b1;
                        else if (FINGER_BITS'(f) < finger && save_set[f] == save_target)
                            save_en[f] <= 1'b0;
                    end
                    if (finger == LAST_FINGER) begin
                        finger       <= '0;
                        decide_state <= DECIDE_LOAD_CHECK;
                    end else begin
                        finger       <= finger + 1'b1;
                        decide_state <= DECIDE_SAVE_CHECK;
                    end
                end

                // 4. loads of newly assigned fingers
                DECIDE_LOAD_CHECK: begin
                    scan_count    <= '0;
                    match_found   <= 1'b0;
                    invalid_found <= 1'b0;
                    probe_delay   <= this_plan_delay;
                    if (this_assigned) begin
                        decide_state <= DECIDE_LOAD_SCAN;
                    end else if (finger == LAST_FINGER) begin
                        decide_state <= DECIDE_DONE;
                    end else begin
                        finger <= finger + 1'b1;
                    end
                end
                DECIDE_LOAD_SCAN: begin
                    if (scan_count == scan_items + 4'd2)
                        decide_state <= DECIDE_LOAD;
                end
                DECIDE_LOAD: begin
                    if (match_found) begin
                        load_en[finger]         <= 1'b1;
                        load_set[finger]        <= match_index;
                        work_valid[match_index] <= 1'b0;
                    end else begin
                        default_load[finger] <= 1'b1;
                    end
                    if (finger == LAST_FINGER) begin
                        decide_state <= DECIDE_DONE;
                    end else begin
                        finger       <= finger + 1'b1;
                        decide_state <= DECIDE_LOAD_CHECK;
                    end
                end

                DECIDE_DONE: begin
                    plan_ready <= 1'b1;
                end

                default: decide_state <= DECIDE_IDLE;
            endcase
        end
    end

    // Commands are given in slot 83. Those of the apply frame depend on this
    // cycle's slew and pn change, and timing moves on this cycle's early and
    // late, so the command outputs are not registered.
    logic         slew_nonzero;
    logic [11:0]  slewed [F];
    logic [F-1:0] slew_keeps;
    logic [F-1:0] may_move_later;
    logic [F-1:0] may_move_earlier;
    logic [F-1:0] move_later;
    logic [F-1:0] move_earlier;

    assign slew_nonzero = (slew_next != 10'd0);

    logic move_frame;

    assign move_frame = frame_run && slot == 7'd82 && comb_chip[9:0] == 10'd600 && cfg_track_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            may_move_later   <= '0;
            may_move_earlier <= '0;
        end else begin
            for (int f = 0; f < F; f++) begin
                may_move_later[f]   <= move_frame && included[f] && (delay[f] < 10'd1018);
                may_move_earlier[f] <= move_frame && included[f] && (delay[f] > 10'd4);
            end
        end
    end

    // cmd_delay and cmd_shift of a move take the direction alone, which
    // needs a shorter compare than the margin that sets cmd_valid
    always_comb begin
        for (int f = 0; f < F; f++) begin
            logic later;
            slewed[f]       = {2'b00, delay[f]} + {slew_next[9], slew_next, 1'b0};
            slew_keeps[f]   = !slewed[f][11] && (slewed[f] >= 12'd4) && (slewed[f] <= 12'd1018);
            later           = late[f] > early[f];
            move_later[f]   = may_move_later[f]
                           && ({1'b0, late[f]} > {1'b0, early[f]} + {5'd0, cfg_track_thresh});
            move_earlier[f] = may_move_earlier[f]
                           && ({1'b0, early[f]} > {1'b0, late[f]} + {5'd0, cfg_track_thresh});

            cmd_valid[f]  = 1'b0;
            cmd_op[f]     = 1'b0;
            cmd_delay[f]  = later ? delay[f] + 10'd1 : delay[f] - 10'd1;
            cmd_shift[f]  = later ? 2'd1 : 2'd2;
            cmd_assign[f] = 1'b0;
            if (apply_next) begin
                cmd_shift[f] = 2'd0;
                if (pn_change_next) begin
                    cmd_valid[f] = 1'b1;
                    cmd_op[f]    = 1'b1;
                    cmd_delay[f] = delay[f];
                end else if (slew_nonzero) begin
                    cmd_valid[f] = active[f];
                    cmd_op[f]    = !slew_keeps[f];
                    cmd_delay[f] = slewed[f][9:0];
                end else begin
                    cmd_valid[f]  = plan_ready && (assigned[f] || dropped[f]);
                    cmd_op[f]     = !assigned[f];
                    cmd_delay[f]  = plan_delay[f];
                    cmd_assign[f] = assigned[f];
                end
            end else begin
                cmd_valid[f] = move_later[f] || move_earlier[f];
            end
        end
    end

    // miss counts and saved sets, at the apply frame
    logic apply_plan;

    assign apply_plan = apply_next && !pn_change_next && !slew_nonzero && plan_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_valid   <= '0;
            set_pointer <= '0;
            for (int m = 0; m < 10; m++)
                set_tag[m] <= '0;
            for (int f = 0; f < F; f++)
                miss_count[f] <= '0;
        end else if (apply_next) begin
            if (pn_change_next || slew_nonzero) begin
                set_valid <= '0;
            end else if (plan_ready) begin
                set_valid   <= work_valid;
                set_tag     <= work_tag;
                set_pointer <= work_pointer;
                miss_count  <= plan_miss;
            end
        end
    end

    // tap transfers, with two idle cycles between the last save and the first load
    // so that the ram never gets a read and a write at once
    typedef enum logic [1:0] {
        TRANSFER_IDLE,
        TRANSFER_SAVE,
        TRANSFER_TURN,
        TRANSFER_LOAD
    } transfer_state_t;

    transfer_state_t        transfer_state;
    logic [FINGER_BITS-1:0] transfer_finger;
    logic [3:0]             transfer_set;
    logic [4:0]             transfer_tap;
    logic                   transfer_turn;
    logic                   transfer_from_ram;
    logic                   transfer_first;
    logic [F-1:0]           save_left;
    logic [F-1:0]           load_left;
    logic [F-1:0]           default_left;
    logic [FINGER_BITS-1:0] next_save;
    logic [FINGER_BITS-1:0] next_load;

    logic [FINGER_BITS-1:0] first_save;
    logic [FINGER_BITS-1:0] first_load;
    logic [3:0]             next_save_set;
    logic [3:0]             next_load_set;
    logic [3:0]             first_save_set;
    logic [3:0]             first_load_set;

    assign next_save  = first_finger(save_left);
    assign next_load  = first_finger(load_left);
    assign first_save = first_finger(save_en);
    assign first_load = first_finger(load_en);

    always_comb begin
        next_save_set  = '0;
        next_load_set  = '0;
        first_save_set = '0;
        first_load_set = '0;
        for (int f = 0; f < F; f++) begin
            if (FINGER_BITS'(f) == next_save)
                next_save_set = save_set[f];
            if (FINGER_BITS'(f) == next_load)
                next_load_set = load_set[f];
            if (FINGER_BITS'(f) == first_save)
                first_save_set = save_set[f];
            if (FINGER_BITS'(f) == first_load)
                first_load_set = load_set[f];
        end
    end

    // save pipeline
    logic                   save_valid [2];
    logic [FINGER_BITS-1:0] save_finger [2];
    logic [7:0]             save_addr [2];

    // load pipeline
    logic         load_valid [3];
    logic [F-1:0] load_mask [3];
    logic [F-1:0] load_default [3];
    logic [4:0]   load_tap [3];

    // ram and tap port registers
    logic         tap_ram_en;
    logic         tap_ram_we;
    logic [7:0]   tap_ram_addr;
    logic [31:0]  tap_ram_wdata [2];
    logic [31:0]  tap_ram_rdata [2];
    logic [F-1:0] tap_en_q;
    logic         tap_we_q;
    logic [4:0]   tap_index_q;
    logic [63:0]  tap_word_q;
    logic [F-1:0] tap_default_q;
    logic         tap_centre_q;

    function automatic logic [7:0] tap_address(input logic [3:0] set, input logic [4:0] tap);
        return {4'd0, set} * 8'd24 + {3'd0, tap};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_state    <= TRANSFER_IDLE;
            transfer_finger   <= '0;
            transfer_set      <= '0;
            transfer_tap      <= '0;
            transfer_turn     <= 1'b0;
            transfer_from_ram <= 1'b0;
            transfer_first    <= 1'b0;
            save_left         <= '0;
            load_left         <= '0;
            default_left      <= '0;
        end else if (apply_plan) begin
            load_left      <= load_en;
            default_left   <= default_load;
            transfer_tap   <= '0;
            transfer_first <= 1'b1;
            if (save_en != '0) begin
                transfer_state  <= TRANSFER_SAVE;
                transfer_finger <= first_save;
                transfer_set    <= first_save_set;
                save_left       <= save_en & ~(F'(1) << first_save);
            end else begin
                transfer_state    <= TRANSFER_LOAD;
                transfer_from_ram <= (load_en != '0);
                transfer_finger   <= first_load;
                transfer_set      <= first_load_set;
                load_left         <= load_en & ~(F'(1) << first_load);
                if (load_en == '0 && default_load == '0)
                    transfer_state <= TRANSFER_IDLE;
            end
        end else begin
            case (transfer_state)
                TRANSFER_SAVE: begin
                    transfer_tap <= transfer_tap + 5'd1;
                    if (transfer_tap == 5'd23) begin
                        transfer_tap <= '0;
                        if (save_left != '0) begin
                            transfer_finger      <= next_save;
                            transfer_set         <= next_save_set;
                            save_left[next_save] <= 1'b0;
                        end else begin
                            transfer_state <= TRANSFER_TURN;
                            transfer_turn  <= 1'b0;
                        end
                    end
                end
                TRANSFER_TURN: begin
                    transfer_turn <= 1'b1;
                    if (transfer_turn) begin
                        transfer_from_ram    <= (load_left != '0);
                        transfer_finger      <= next_load;
                        transfer_set         <= next_load_set;
                        load_left[next_load] <= 1'b0;
                        transfer_state       <= (load_left != '0 || default_left != '0) ? TRANSFER_LOAD : TRANSFER_IDLE;
                    end
                end
                TRANSFER_LOAD: begin
                    transfer_tap <= transfer_tap + 5'd1;
                    if (transfer_tap == 5'd23) begin
                        transfer_tap   <= '0;
                        transfer_first <= 1'b0;
                        default_left   <= '0;
                        if (load_left != '0) begin
                            transfer_from_ram    <= 1'b1;
                            transfer_finger      <= next_load;
                            transfer_set         <= next_load_set;
                            load_left[next_load] <= 1'b0;
                        end else begin
                            transfer_state <= TRANSFER_IDLE;
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 2; stage++) begin
                save_valid[stage]  <= 1'b0;
                save_finger[stage] <= '0;
                save_addr[stage]   <= '0;
            end
            for (int stage = 0; stage < 3; stage++) begin
                load_valid[stage]   <= 1'b0;
                load_mask[stage]    <= '0;
                load_default[stage] <= '0;
                load_tap[stage]     <= '0;
            end
        end else begin
            save_valid[0]  <= (transfer_state == TRANSFER_SAVE);
            save_finger[0] <= transfer_finger;
            save_addr[0]   <= tap_address(transfer_set, transfer_tap);
            save_valid[1]  <= save_valid[0];
            save_finger[1] <= save_finger[0];
            save_addr[1]   <= save_addr[0];

            load_valid[0]   <= (transfer_state == TRANSFER_LOAD);
            load_mask[0]    <= (transfer_from_ram ? (F'(1) << transfer_finger) : '0) | (transfer_first ? default_left : '0);
            load_default[0] <= transfer_first ? default_left : '0;
            load_tap[0]     <= transfer_tap;
            for (int stage = 1; stage < 3; stage++) begin
                load_valid[stage]   <= load_valid[stage - 1];
                load_mask[stage]    <= load_mask[stage - 1];
                load_default[stage] <= load_default[stage - 1];
                load_tap[stage]     <= load_tap[stage - 1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_ram_en    <= 1'b0;
            tap_ram_we    <= 1'b0;
            tap_ram_addr  <= '0;
            tap_en_q      <= '0;
            tap_we_q      <= 1'b0;
            tap_index_q   <= '0;
            tap_default_q <= '0;
            tap_centre_q  <= 1'b0;
        end else begin
            tap_ram_en <= 1'b0;
            tap_ram_we <= 1'b0;
            tap_en_q   <= '0;
            if (clearing) begin
                tap_ram_en   <= !clear_addr[8];
                tap_ram_we   <= 1'b1;
                tap_ram_addr <= clear_addr[7:0];
            end else if (save_valid[1]) begin
                tap_ram_en   <= 1'b1;
                tap_ram_we   <= 1'b1;
                tap_ram_addr <= save_addr[1];
            end else if (transfer_state == TRANSFER_LOAD) begin
                tap_ram_en   <= transfer_from_ram;
                tap_ram_addr <= tap_address(transfer_set, transfer_tap);
            end

            if (transfer_state == TRANSFER_SAVE) begin
                tap_en_q[transfer_finger] <= 1'b1;
                tap_we_q                  <= 1'b0;
                tap_index_q               <= transfer_tap;
            end else if (load_valid[2]) begin
                tap_en_q      <= load_mask[2];
                tap_we_q      <= 1'b1;
                tap_index_q   <= load_tap[2];
                tap_default_q <= load_default[2];
                tap_centre_q  <= (load_tap[2][2:0] == 3'd4);
            end
        end
    end

    // data of the transfers
    logic [63:0] save_word;

    always_comb begin
        save_word = '0;
        for (int f = 0; f < F; f++)
            if (FINGER_BITS'(f) == save_finger[1])
                save_word = tap_rdata[f];
    end

    always_ff @(posedge clk) begin
        if (clearing) begin
            tap_ram_wdata[0] <= '0;
            tap_ram_wdata[1] <= '0;
        end else if (save_valid[1]) begin
            tap_ram_wdata[0] <= save_word[31:0];
            tap_ram_wdata[1] <= save_word[63:32];
        end
        if (load_valid[2])
            tap_word_q <= {tap_ram_rdata[1], tap_ram_rdata[0]};
    end

    always_comb begin
        for (int f = 0; f < F; f++) begin
            tap_en[f]    = tap_en_q[f];
            tap_we[f]    = tap_we_q;
            tap_index[f] = tap_index_q;
            if (tap_default_q[f])
                tap_wdata[f] = tap_centre_q ? DEFAULT_TAP : 64'd0;
            else
                tap_wdata[f] = tap_word_q;
        end
    end

    tap_ram u_tap_ram_0 (
        .clk   (clk),
        .en    (tap_ram_en),
        .we    (tap_ram_we),
        .addr  (tap_ram_addr),
        .wdata (tap_ram_wdata[0]),
        .rdata (tap_ram_rdata[0])
    );

    tap_ram u_tap_ram_1 (
        .clk   (clk),
        .en    (tap_ram_en),
        .we    (tap_ram_we),
        .addr  (tap_ram_addr),
        .wdata (tap_ram_wdata[1]),
        .rdata (tap_ram_rdata[1])
    );

    // checks
    logic [1:0] frames_since_plan;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frames_since_plan <= 2'd3;
        else if (apply_plan)
            frames_since_plan <= '0;
        else if (frame_run && slot == 7'd83 && frames_since_plan != 2'd3)
            frames_since_plan <= frames_since_plan + 2'd1;
    end

    always_ff @(posedge clk) begin
        // commands only in slot 83
        if (rst_n && cmd_valid != '0)
            assert (slot == 7'd83);

        // the tap port reaches only excluded fingers
        if (rst_n && slot >= 7'd24)
            assert ((tap_en & included) == '0);

        // every transfer ends within three frames of the apply frame
        if (rst_n && frames_since_plan == 2'd3)
            assert (transfer_state == TRANSFER_IDLE && !save_valid[1] && !load_valid[2] && tap_en == '0);
    end

endmodule
