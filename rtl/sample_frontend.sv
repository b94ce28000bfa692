module sample_frontend (
    // samples
    input  logic             clk_fe,
    input  logic             fe_rst_n,
    input  logic             samp_valid,
    input  logic [19:0]      samp_data,

    // core
    input  logic             clk_core,
    input  logic             core_rst_n,
    input  logic             fe_run,
    input  logic [9:0]       slew_next,

    // frame timing
    output logic             frame_run,
    output logic [6:0]       slot,
    output logic [8:0]       wr_addr,
    output logic [14:0]      chip_count,
    output logic [14:0]      comb_chip,
    output logic             apply,
    output logic             apply_next,
    output logic             clearing,
    output logic [8:0]       clear_addr,
    output logic [5:0][31:0] chip_word,

    // events
    output logic             evt_bad_tag,
    output logic             evt_missed_chip,
    output logic             evt_slip
);

    localparam logic [6:0]  LAST_SLOT  = 7'd83;
    localparam logic [14:0] FIRST_COMB = 15'd32257;

    typedef enum logic [1:0] {
        READ_CLEAR,
        READ_FLUSH,
        READ_RUN
    } read_state_t;

    // crossing into clk_core
    logic [1:0]  fe_run_delay;
    logic        fe_open;
    logic        fifo_read;
    logic        fifo_empty;
    logic [19:0] fifo_data;

    sample_fifo u_fifo (
        .wr_clk   (clk_fe),
        .wr_rst_n (fe_rst_n),
        .wr_valid (samp_valid),
        .wr_data  (samp_data),
        .rd_clk   (clk_core),
        .rd_rst_n (core_rst_n),
        .rd_clear (!fe_open),
        .rd_en    (fifo_read),
        .rd_empty (fifo_empty),
        .rd_data  (fifo_data)
    );

    // Reads go on for two cycles after the clk_fe reset is seen, to take the
    // samples written just before it. The write pointer is cleared later.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            fe_run_delay <= '0;
        else
            fe_run_delay <= {fe_run_delay[0], fe_run};
    end

    assign fe_open = fe_run || (|fe_run_delay);

    // ram clear, flush and run
    read_state_t read_state;

    assign fifo_read = fe_open && (read_state != READ_CLEAR);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_state <= READ_CLEAR;
            clearing   <= 1'b1;
            clear_addr <= '0;
        end else begin
            if (clearing) begin
                clear_addr <= clear_addr + 9'd1;
                if (&clear_addr) begin
                    clearing   <= 1'b0;
                    read_state <= READ_FLUSH;
                end
            end else if (!fe_open) begin
                read_state <= READ_FLUSH;
            end else if (read_state == READ_FLUSH && fifo_empty) begin
                read_state <= READ_RUN;
            end
        end
    end

    // sample register
    logic        sample_valid;
    logic [19:0] sample;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= fifo_read && !fifo_empty && (read_state == READ_RUN);
    end

    always_ff @(posedge clk_core) begin
        if (fifo_read && !fifo_empty)
            sample <= fifo_data;
    end

    // tag decode
    logic       sample_antenna;
    logic [1:0] sample_carrier;
    logic       sample_phase;
    logic [3:0] sample_index;
    logic [2:0] sample_stream;

    assign sample_antenna = sample[19];
    assign sample_carrier = sample[18:17];
    assign sample_phase   = sample[16];
    assign sample_stream  = {1'b0, sample_antenna, sample_antenna} + {1'b0, sample_carrier};
    assign sample_index   = (sample_phase ? 4'd6 : 4'd0) + {1'b0, sample_stream};

    // chip assembler
    logic [3:0]        expected;
    logic              broken;
    logic [3:0]        stored;
    logic [5:0][31:0]  assembly;
    logic [5:0][31:0]  assembly_next;
    logic              handle;
    logic              bad_carrier;
    logic              start_chip;
    logic              in_order;
    logic              store;
    logic              bad_tag;
    logic [3:0]        advance_to;
    logic              complete;
    logic              push;
    logic              restart_fe;
    logic              partial;
    logic              covered;
    logic              lost_end;
    logic              lost_early;
    logic              fire_entry;

    assign handle      = sample_valid;
    assign bad_carrier = sample_carrier == 2'd3;
    assign start_chip  = !bad_carrier && (sample_index == 4'd0);
    assign in_order    = !bad_carrier && (sample_index == expected);
    assign store       = handle && (start_chip || in_order);
    assign bad_tag     = handle && (start_chip ? (stored != 4'd0) : !in_order);

    // a bad carrier takes the expected place, and never completes a chip
    always_comb begin
        if (!bad_carrier)
            advance_to = sample_index + 4'd1;
        else if (expected >= 4'd12)
            advance_to = 4'd12;
        else
            advance_to = expected + 4'd1;
    end

    assign complete = handle && !bad_carrier && (sample_index == 4'd11);

    assign restart_fe = !fe_open || read_state != READ_RUN;
    assign partial    = broken || (stored != 4'd0);

    // a complete chip is queued in the next cycle, from the assembly register
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            push <= 1'b0;
        else
            push <= complete && !broken && in_order;
    end

    // A chip that ends lost leaves a mark in the queue, unless a mark already
    // stands for it (covered). Marks are made only while frames run.
    logic mark_allowed;
    logic ends_lost;
    logic cut_or_discard;

    assign mark_allowed   = frame_run && !covered && !fire_entry;
    assign ends_lost      = complete && (broken || !in_order);
    assign cut_or_discard = restart_fe ? partial && !complete : handle && start_chip && partial;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lost_end   <= 1'b0;
            lost_early <= 1'b0;
        end else begin
            lost_end   <= mark_allowed && ends_lost;
            lost_early <= mark_allowed && cut_or_discard;
        end
    end

    always_comb begin
        assembly_next = assembly;
        if (store)
            assembly_next[sample_stream][16*sample_phase +: 16] = sample[15:0];
    end

    always_ff @(posedge clk_core) begin
        assembly <= assembly_next;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            expected <= '0;
            broken   <= 1'b0;
            stored   <= '0;
        end else if (restart_fe) begin
            expected <= '0;
            broken   <= 1'b0;
            stored   <= '0;
        end else if (handle) begin
            if (complete) begin
                expected <= '0;
                broken   <= 1'b0;
                stored   <= '0;
            end else begin
                expected <= advance_to;
                if (start_chip) begin
                    broken <= 1'b0;
                    stored <= 4'd1;
                end else if (in_order) begin
                    stored <= stored + 4'd1;
                end else begin
                    broken <= 1'b1;
                end
            end
        end
    end

    // The samples of a chip cut by a clk_fe reset may still follow the reset,
    // so the cut chip stays covered until the next index 0 or index 11.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            covered <= 1'b0;
        else if (restart_fe)
            covered <= frame_run && !complete && (partial || (covered && !fire_entry));
        else if (handle && (complete || start_chip))
            covered <= 1'b0;
        else if (fire_entry)
            covered <= partial;
    end

    // chip queue
    logic [2:0][191:0] queue;
    logic [2:0]        queue_lost;
    logic [1:0]        queue_head;
    logic [1:0]        queue_count;
    logic              take;
    logic              take_slip;
    logic              push_slip;
    logic [1:0]        taken_head;
    logic [1:0]        taken_count;
    logic [1:0]        push_slot;
    logic [1:0]        head_after;
    logic [1:0]        count_after;
    logic [2:0]        tail_sum;
    logic              mark_push;
    logic              queue_push;

    function automatic logic [1:0] next_entry(input logic [1:0] entry);
        return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
    endfunction

    // the take sees the queue as it stands before a chip that completes at the same edge
    always_comb begin
        take_slip   = 1'b0;
        taken_head  = queue_head;
        taken_count = queue_count;
        if (take) begin
            if (queue_count == 2'd3) begin
                take_slip   = 1'b1;
                taken_head  = next_entry(next_entry(queue_head));
                taken_count = 2'd1;
            end else if (queue_count != 2'd0) begin
                taken_head  = next_entry(queue_head);
                taken_count = queue_count - 2'd1;
            end
        end
    end

    // a take never moves the entry that a push at the same edge fills
    assign tail_sum  = {1'b0, queue_head} + {1'b0, queue_count};
    assign push_slot = (tail_sum >= 3'd3) ? 2'(tail_sum - 3'd3) : tail_sum[1:0];

    assign queue_push = push || mark_push;

    always_comb begin
        push_slip   = 1'b0;
        head_after  = taken_head;
        count_after = taken_count;
        if (queue_push) begin
            if (taken_count == 2'd3) begin
                push_slip  = 1'b1;
                head_after = next_entry(taken_head);
            end else begin
                count_after = taken_count + 2'd1;
            end
        end
    end

    // a lost chip keeps only its mark
    always_ff @(posedge clk_core) begin
        for (int e = 0; e < 3; e++) begin
            if (push && push_slot == 2'(e))
                queue[e] <= assembly;
            if (queue_push && push_slot == 2'(e))
                queue_lost[e] <= !push;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_head  <= '0;
            queue_count <= '0;
        end else begin
            queue_head  <= head_after;
            queue_count <= count_after;
        end
    end

    // frame start and take
    logic frame_start;

    assign frame_start = !frame_run && (read_state == READ_RUN) && (queue_count != 2'd0) && (stored >= 4'd6);
    assign take = frame_start || (frame_run && slot == LAST_SLOT);

    logic [1:0]   take_entry;
    logic [191:0] oldest;
    logic         oldest_lost;

    assign take_entry = (queue_count == 2'd3) ? next_entry(queue_head) : queue_head;

    always_comb begin
        case (take_entry)
            2'd1: begin
                oldest      = queue[1];
                oldest_lost = queue_lost[1];
            end
            2'd2: begin
                oldest      = queue[2];
                oldest_lost = queue_lost[2];
            end
            default: begin
                oldest      = queue[0];
                oldest_lost = queue_lost[0];
            end
        endcase
    end

    always_ff @(posedge clk_core) begin
        if (take)
            chip_word <= (queue_count == 2'd0) || oldest_lost ? '0 : oldest;
    end

    // lost chip periods
    localparam logic [6:0] SILENCE_FIRST = 7'd125;
    localparam logic [6:0] SILENCE_AGAIN = 7'd42;

    logic [6:0] silence;
    logic       restart;
    logic       fire_due;
    logic       skip;
    logic       owed;
    logic       take_empty;
    logic       mark_entry;

    // Ends of chips restart the count. After a discard or a cut, which come at
    // other points of the chip period, the next firing is skipped instead.
    assign restart    = push || lost_end;
    assign fire_due   = frame_run && (silence == SILENCE_FIRST) && !restart;
    assign fire_entry = fire_due && !skip && !lost_early;
    assign mark_entry = ((lost_end || lost_early) && !skip) || fire_entry;
    assign take_empty = take && (queue_count == 2'd0);
    assign mark_push  = mark_entry && !owed && !take_empty;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            silence <= '0;
        else if (!frame_run || restart)
            silence <= '0;
        else if (fire_due)
            silence <= SILENCE_AGAIN;
        else
            silence <= silence + 7'd1;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            skip <= 1'b0;
        else if (restart || fire_due)
            skip <= 1'b0;
        else if (lost_early)
            skip <= 1'b1;
    end

    // A frame that found the queue empty has written its zeros already, so the
    // mark of its chip period, when it comes, is not queued.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            owed <= 1'b0;
        else if (push || mark_entry)
            owed <= 1'b0;
        else if (take_empty)
            owed <= 1'b1;
    end

    // frame counters
    logic [14:0] slew;
    logic [14:0] chip_count_step;
    logic [14:0] comb_chip_step;

    assign slew = {{5{slew_next[9]}}, slew_next};

    // the counters plus one are kept ready for the slot 83 edge
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            chip_count_step <= 15'd1;
            comb_chip_step  <= FIRST_COMB + 15'd1;
        end else begin
            chip_count_step <= chip_count + 15'd1;
            comb_chip_step  <= comb_chip + 15'd1;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_run  <= 1'b0;
            slot       <= '0;
            wr_addr    <= '0;
            chip_count <= '0;
            comb_chip  <= FIRST_COMB;
            apply      <= 1'b0;
            apply_next <= 1'b0;
        end else if (frame_start) begin
            frame_run <= 1'b1;
        end else if (frame_run) begin
            apply_next <= (slot == LAST_SLOT - 7'd1) && (&comb_chip[9:0]);
            if (slot == LAST_SLOT) begin
                slot       <= '0;
                wr_addr    <= wr_addr + 9'd1;
                chip_count <= apply_next ? chip_count_step + slew : chip_count_step;
                comb_chip  <= apply_next ? comb_chip_step + slew : comb_chip_step;
                apply      <= apply_next;
            end else begin
                slot <= slot + 7'd1;
            end
        end
    end

    // events
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            evt_bad_tag     <= 1'b0;
            evt_missed_chip <= 1'b0;
            evt_slip        <= 1'b0;
        end else begin
            evt_bad_tag     <= bad_tag;
            evt_missed_chip <= take && ((queue_count == 2'd0) || oldest_lost);
            evt_slip        <= take_slip || push_slip;
        end
    end

endmodule
