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

    // a complete chip is queued in the next cycle, from the assembly register
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            push <= 1'b0;
        else
            push <= complete && !broken && in_order;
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

    // sample anchors
    // An anchor is kept in eighths of a clk_core cycle before the take of its chip period
    // (a clk_fe cycle is 21 eighths). It is formed as the sample is handled and used a cycle
    // later, so it counts to the take that is next in that cycle, 85 cycles away after slot 83.
    // Before frames start it counts to the second take, which will take the chip of the
    // sample that starts frames.
    localparam logic [10:0] WITHIN  = 11'd430;
    localparam logic [10:0] PERIOD  = 11'd672;

    logic [6:0]  take_distance;
    logic [10:0] index_eighths;
    logic [10:0] anchor_base;
    logic [10:0] anchor_now;
    logic [10:0] anchor_now_limit;
    logic [10:0] anchor_later;
    logic [10:0] anchor_later_limit;

    always_comb begin
        if (!frame_run)
            take_distance = 7'd86;
        else if (slot == LAST_SLOT)
            take_distance = 7'd85;
        else
            take_distance = 7'd84 - slot;
    end

    always_comb begin
        case (sample_index)
            4'd1:    index_eighths = 11'd21;
            4'd2:    index_eighths = 11'd42;
            4'd3:    index_eighths = 11'd63;
            4'd4:    index_eighths = 11'd84;
            4'd5:    index_eighths = 11'd105;
            4'd6:    index_eighths = 11'd126;
            4'd7:    index_eighths = 11'd147;
            4'd8:    index_eighths = 11'd168;
            4'd9:    index_eighths = 11'd189;
            4'd10:   index_eighths = 11'd210;
            4'd11:   index_eighths = 11'd231;
            default: index_eighths = 11'd0;
        endcase
    end

    assign anchor_base = {1'b0, take_distance, 3'b000};

    // the stage after the assembler
    logic sample_late;
    logic start_late;
    logic store_late;
    logic complete_late;
    logic cut_late;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_late   <= 1'b0;
            start_late    <= 1'b0;
            store_late    <= 1'b0;
            complete_late <= 1'b0;
            cut_late      <= 1'b0;
        end else begin
            sample_late   <= handle;
            start_late    <= handle && start_chip;
            store_late    <= store;
            complete_late <= complete;
            cut_late      <= restart_fe;
        end
    end

    always_ff @(posedge clk_core) begin
        if (handle) begin
            anchor_now         <= anchor_base + index_eighths;
            anchor_now_limit   <= anchor_base + (index_eighths + WITHIN);
            anchor_later       <= anchor_base + (index_eighths + PERIOD);
            anchor_later_limit <= anchor_base + (index_eighths + PERIOD + WITHIN);
        end
    end

    // chip placement
    // A chip is placed at its first stored sample in the first period, of the next two
    // takes, that is not before the previous chip's (after it once that chip completed)
    // and whose anchor lies within 20 clk_fe cycles of the reference. The reference is
    // kept as its latest anchor and its earliest anchor plus 430 eighths.
    logic        begun;
    logic        placed;
    logic        chip_later;
    logic [1:0]  floor_take;
    logic [10:0] reference_high;
    logic [10:0] reference_limit;
    logic        reference_empty;
    logic [10:0] chip_high;
    logic [10:0] chip_limit;
    logic        chip_empty;

    logic        begun_next;
    logic        placed_next;
    logic        chip_later_next;
    logic [1:0]  floor_next;
    logic [10:0] reference_high_next;
    logic [10:0] reference_limit_next;
    logic        reference_empty_next;
    logic [10:0] chip_high_next;
    logic [10:0] chip_limit_next;
    logic        chip_empty_next;

    logic        fits_now;
    logic        fits_later;
    logic        allow_now;
    logic        allow_later;
    logic [10:0] joined;
    logic [10:0] joined_limit;
    logic        joined_fits;
    logic        first_store;
    logic        placed_at_push;
    logic        later_at_push;

    assign fits_now   = reference_empty || (anchor_now <= reference_limit && anchor_now_limit >= reference_high);
    assign fits_later = reference_empty || (anchor_later <= reference_limit && anchor_later_limit >= reference_high);

    assign joined       = chip_later ? anchor_later : anchor_now;
    assign joined_limit = chip_later ? anchor_later_limit : anchor_now_limit;
    assign joined_fits  = reference_empty || (joined <= reference_limit && joined_limit >= reference_high);

    assign placed_at_push = placed;
    assign later_at_push  = chip_later;

    always_comb begin
        begun_next           = begun;
        placed_next          = placed;
        chip_later_next      = chip_later;
        floor_next           = floor_take;
        reference_high_next  = reference_high;
        reference_limit_next = reference_limit;
        reference_empty_next = reference_empty;
        chip_high_next       = chip_high;
        chip_limit_next      = chip_limit;
        chip_empty_next      = chip_empty;
        first_store          = 1'b0;
        allow_now            = 1'b0;
        allow_later          = 1'b0;

        if (frame_run && sample_late) begin
            // an index 0 discards the chip begun before it
            if (start_late && begun_next) begin
                if (placed_next)
                    floor_next = {1'b0, chip_later_next};
                begun_next  = 1'b0;
                placed_next = 1'b0;
            end

            first_store = store_late && !begun_next;
            allow_now   = floor_next == 2'd0;
            allow_later = floor_next != 2'd2;

            if (first_store) begin
                begun_next = 1'b1;
                if (allow_now || allow_later) begin
                    placed_next     = 1'b1;
                    chip_later_next = !(allow_now && (fits_now || !(allow_later && fits_later)));
                    chip_high_next  = chip_later_next ? anchor_later : anchor_now;
                    chip_limit_next = chip_later_next ? anchor_later_limit : anchor_now_limit;
                    chip_empty_next = 1'b0;
                    if ((chip_later_next ? fits_later : fits_now) && !reference_empty) begin
                        if (chip_high_next > reference_high)
                            reference_high_next = chip_high_next;
                        if (chip_limit_next < reference_limit)
                            reference_limit_next = chip_limit_next;
                    end else begin
                        reference_high_next  = chip_high_next;
                        reference_limit_next = chip_limit_next;
                        reference_empty_next = 1'b0;
                    end
                end
            end else if (store_late && placed_next && joined_fits) begin
                if (chip_empty || joined > chip_high)
                    chip_high_next = joined;
                if (chip_empty || joined_limit < chip_limit)
                    chip_limit_next = joined_limit;
                chip_empty_next = 1'b0;
                if (reference_empty || joined > reference_high)
                    reference_high_next = joined;
                if (reference_empty || joined_limit < reference_limit)
                    reference_limit_next = joined_limit;
                reference_empty_next = 1'b0;
            end

            // index 11 ends the chip, and an unbroken one becomes the reference
            if (complete_late && begun_next) begin
                if (placed_next)
                    floor_next = {1'b0, chip_later_next} + 2'd1;
                if (push && placed_next) begin
                    reference_high_next  = chip_high_next;
                    reference_limit_next = chip_limit_next;
                    reference_empty_next = chip_empty_next;
                end
                begun_next  = 1'b0;
                placed_next = 1'b0;
            end
        end

        // a clk_fe restart cuts the chip
        if (frame_run && cut_late && begun_next) begin
            if (placed_next)
                floor_next = {1'b0, chip_later_next};
            begun_next  = 1'b0;
            placed_next = 1'b0;
        end

        // a chip still assembled at its take moves to the next period; its own anchors start again there,
        // and the reference keeps every anchor stored so far
        if (take) begin
            if (floor_next != 2'd0)
                floor_next = floor_next - 2'd1;
            if (placed_next && !chip_later_next)
                chip_empty_next = 1'b1;
            chip_later_next = 1'b0;
        end

        // the chip that starts frames belongs to the second take
        if (frame_start) begin
            begun_next           = 1'b1;
            placed_next          = 1'b1;
            chip_later_next      = 1'b0;
            floor_next           = 2'd0;
            chip_high_next       = anchor_now;
            chip_limit_next      = anchor_now_limit;
            chip_empty_next      = 1'b0;
            reference_high_next  = anchor_now;
            reference_limit_next = anchor_now_limit;
            reference_empty_next = 1'b0;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            begun           <= 1'b0;
            placed          <= 1'b0;
            chip_later      <= 1'b0;
            floor_take      <= '0;
            reference_empty <= 1'b1;
            chip_empty      <= 1'b1;
        end else begin
            begun           <= begun_next;
            placed          <= placed_next;
            chip_later      <= chip_later_next;
            floor_take      <= floor_next;
            reference_empty <= reference_empty_next;
            chip_empty      <= chip_empty_next;
        end
    end

    always_ff @(posedge clk_core) begin
        reference_high  <= reference_high_next;
        reference_limit <= reference_limit_next;
        chip_high       <= chip_high_next;
        chip_limit      <= chip_limit_next;
    end

    // chip queue
    // Entry 0 belongs to the next take and entry 1 to the one after. A chip that completes
    // at the edge of its own take is too late for it and moves on with the queue.
    logic [1:0][191:0] entry;
    logic [1:0]        entry_valid;
    logic              take;
    logic              push_slip;

    assign push_slip = frame_run && push && !placed_at_push;

    always_ff @(posedge clk_core) begin
        if (take)
            entry[0] <= entry[1];
        if (push && (!frame_run || (placed_at_push && (take || !later_at_push))))
            entry[0] <= assembly;
        if (push && frame_run && placed_at_push && !take && later_at_push)
            entry[1] <= assembly;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            entry_valid <= '0;
        end else begin
            if (take) begin
                entry_valid[0] <= entry_valid[1];
                entry_valid[1] <= 1'b0;
            end
            if (push && (!frame_run || (placed_at_push && (take || !later_at_push))))
                entry_valid[0] <= 1'b1;
            if (push && frame_run && placed_at_push && !take && later_at_push)
                entry_valid[1] <= 1'b1;
        end
    end

    // frame start and take
    logic frame_start;

    assign frame_start = !frame_run && (read_state == READ_RUN) && entry_valid[0] && (stored >= 4'd6);
    assign take = frame_start || (frame_run && slot == LAST_SLOT);

    always_ff @(posedge clk_core) begin
        if (take)
            chip_word <= entry_valid[0] ? entry[0] : '0;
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
            evt_missed_chip <= take && !entry_valid[0];
            evt_slip        <= push_slip;
        end
    end

endmodule
