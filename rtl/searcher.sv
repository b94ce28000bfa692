module searcher #(
    parameter int NUM_FINGERS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // frame timing
    input  logic        frame_run,
    input  logic [6:0]  slot,
    input  logic [8:0]  wr_addr,
    input  logic [14:0] comb_chip,
    input  logic        apply,
    input  logic        apply_next,
    input  logic [9:0]  slew_next,
    input  logic        clearing,
    input  logic [8:0]  clear_addr,

    // configuration
    input  logic [8:0]  cfg_w0,
    input  logic [8:0]  cfg_pn_offset [3],
    input  logic        cfg_search_en,
    input  logic [3:0]  cfg_dwell,
    input  logic        pn_change_next,
    input  logic        w0_change_next,

    // chip buffer reads
    input  logic [31:0] buf_data [6],
    output logic        srch_rd_en,
    output logic [2:0]  srch_rd_stream,
    output logic [8:0]  srch_rd_addr,

    // results
    output logic        dwell_start,
    output logic        final_valid,
    output logic [9:0]  final_h,
    output logic [31:0] final_energy,
    output logic        dwell_done,
    output logic [8:0]  dwell_w0
);

    localparam logic [6:0] FIRST_SEARCH_SLOT = 7'(2 * NUM_FINGERS + 1);
    localparam logic [6:0] LAST_READ = 7'd110;

    // Cycles from the last read of a batch to the first of the next. The drain
    // takes correlator j in the 7+j-th cycle after the last read's issue, and
    // the next batch's read i clears pair i 6 cycles after its own issue, so
    // at least 17 are needed.
    localparam logic [4:0] BATCH_GAP = 5'd18;

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_WAIT,
        READ_RUN,
        READ_GAP
    } read_state_t;

    // apply frame changes
    logic change_slew;
    logic change_pn;
    logic change_w0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            change_slew <= 1'b0;
            change_pn   <= 1'b0;
            change_w0   <= 1'b0;
        end else if (frame_run && apply_next) begin
            change_slew <= (slew_next != 10'd0);
            change_pn   <= pn_change_next;
            change_w0   <= w0_change_next;
        end
    end

    logic half_slot_start;
    logic dwell_restart;
    logic search_go;

    assign half_slot_start = frame_run && apply && (slot == 7'd0);
    assign dwell_restart   = change_w0 || change_pn || change_slew || !cfg_search_en;
    assign search_go       = half_slot_start && cfg_search_en && !change_slew;

    // dwell count
    logic       in_dwell;
    logic [3:0] dwell_count;
    logic [3:0] dwell_count_next;
    logic [3:0] dwell_length;
    logic [3:0] dwell_length_next;
    logic       dwell_continues;
    logic       first_half_slot;
    logic       last_half_slot;

    // a DWELL applied in mid-dwell waits for the next dwell
    assign dwell_continues   = in_dwell && !dwell_restart;
    assign dwell_count_next  = dwell_continues ? dwell_count + 4'd1 : 4'd1;
    assign dwell_length_next = dwell_continues ? dwell_length : cfg_dwell;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_dwell        <= 1'b0;
            dwell_count     <= '0;
            dwell_length    <= '0;
            first_half_slot <= 1'b0;
            last_half_slot  <= 1'b0;
            dwell_start     <= 1'b0;
            dwell_w0        <= '0;
        end else begin
            dwell_start <= 1'b0;
            if (search_go) begin
                dwell_count     <= dwell_count_next;
                dwell_length    <= dwell_length_next;
                first_half_slot <= !dwell_continues;
                last_half_slot  <= (dwell_count_next >= dwell_length_next);
                in_dwell        <= (dwell_count_next < dwell_length_next);
                if (!dwell_continues) begin
                    dwell_start <= 1'b1;
                    dwell_w0    <= cfg_w0;
                end
            end else if (half_slot_start) begin
                in_dwell <= 1'b0;
            end
        end
    end

    // half-slot of the search
    logic [9:0] frame_count;
    logic [4:0] search_half_slot;
    logic [8:0] search_w0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count      <= '0;
            search_half_slot <= '0;
            search_w0        <= '0;
        end else begin
            if (frame_run && slot == 7'd83) begin
                if (apply_next)
                    frame_count <= '0;
                else if (frame_count != 10'd1023)
                    frame_count <= frame_count + 10'd1;
            end
            if (search_go) begin
                search_half_slot <= comb_chip[14:10];
                search_w0        <= cfg_w0;
            end
        end
    end

    // read sequencer
    read_state_t read_state;
    logic [4:0]  read_block;
    logic [2:0]  read_stream;
    logic [6:0]  read_q;
    logic [8:0]  block_base;
    logic [8:0]  read_addr;
    logic [4:0]  gap_count;
    logic [9:0]  release_frame;
    logic        read_slot_next;
    logic        issue;

    assign release_frame  = 10'd63 + {1'b0, search_w0} + {1'b0, read_block, 4'd0};
    assign read_slot_next = frame_run && (slot >= FIRST_SEARCH_SLOT - 7'd1) && (slot <= 7'd82);
    assign issue = read_slot_next
                && ((read_state == READ_RUN) || (read_state == READ_WAIT && frame_count >= release_frame));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_state  <= READ_IDLE;
            read_block  <= '0;
            read_stream <= '0;
            read_q      <= '0;
            block_base  <= '0;
            read_addr   <= '0;
            gap_count   <= '0;
        end else if (search_go) begin
            read_state  <= READ_WAIT;
            read_block  <= '0;
            read_stream <= '0;
            read_q      <= '0;
            block_base  <= wr_addr + cfg_w0 - 9'd47;
            read_addr   <= wr_addr + cfg_w0 - 9'd47;
        end else begin
            case (read_state)
                READ_WAIT,
                READ_RUN: begin
                    if (issue) begin
                        read_addr <= read_addr + 9'd1;
                        if (read_q == LAST_READ) begin
                            read_state <= READ_GAP;
                            gap_count  <= BATCH_GAP - 5'd1;
                        end else begin
                            read_state <= READ_RUN;
                            read_q     <= read_q + 7'd1;
                        end
                    end
                end
                READ_GAP: begin
                    if (gap_count != 5'd0) begin
                        gap_count <= gap_count - 5'd1;
                    end else begin
                        read_q <= '0;
                        if (read_stream != 3'd5) begin
                            read_stream <= read_stream + 3'd1;
                            read_addr   <= block_base;
                            read_state  <= READ_RUN;
                        end else begin
                            read_stream <= '0;
                            read_block  <= read_block + 5'd1;
                            block_base  <= block_base + 9'd16;
                            read_addr   <= block_base + 9'd16;
                            read_state  <= (read_block == 5'd31) ? READ_IDLE : READ_WAIT;
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srch_rd_en     <= 1'b0;
            srch_rd_stream <= '0;
            srch_rd_addr   <= '0;
        end else begin
            srch_rd_en     <= issue;
            srch_rd_stream <= read_stream;
            srch_rd_addr   <= read_addr;
        end
    end

    // read delivery, four slots after the issue
    logic       read_valid [6];
    logic [6:0] read_q_delay [6];
    logic [2:0] read_stream_delay [6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 6; stage++) begin
                read_valid[stage]        <= 1'b0;
                read_q_delay[stage]      <= '0;
                read_stream_delay[stage] <= '0;
            end
        end else begin
            read_valid[0]        <= issue;
            read_q_delay[0]      <= read_q;
            read_stream_delay[0] <= read_stream;
            for (int stage = 1; stage < 6; stage++) begin
                read_valid[stage]        <= read_valid[stage - 1];
                read_q_delay[stage]      <= read_q_delay[stage - 1];
                read_stream_delay[stage] <= read_stream_delay[stage - 1];
            end
        end
    end

    // clock gate for the correlators and the energy datapath
    logic busy;
    logic gclk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    logic [31:0] word;
    logic [31:0] delivered;

    always_comb begin
        delivered = '0;
        for (int stream = 0; stream < 6; stream++)
            if (read_stream_delay[4] == 3'(stream))
                delivered = buf_data[stream];
    end

    always_ff @(posedge gclk) begin
        if (read_valid[4])
            word <= delivered;
    end

    // pn feed, two generators taking turns by batch
    logic        pn_load [2];
    logic [14:0] pn_load_index [2];
    logic        pn_step [2];
    logic        pn_busy [2];
    logic [14:0] pn_index [2];
    logic        pn_bit_i [2];
    logic        pn_bit_q [2];
    logic [1:0]  next_carrier;
    logic        word_generator;

    function automatic logic [14:0] pilot_index(input logic [4:0] half_slot, input logic [8:0] offset);
        return {half_slot, 10'd464} - {offset, 6'd0};
    endfunction

    always_comb begin
        case (read_stream_delay[5])
            3'd0, 3'd3: next_carrier = 2'd2;
            3'd1, 3'd4: next_carrier = 2'd0;
            default:    next_carrier = 2'd1;
        endcase
    end

    assign word_generator = read_stream_delay[5][0];

    logic [8:0] next_offset;

    always_comb begin
        next_offset = '0;
        for (int carrier = 0; carrier < 3; carrier++)
            if (next_carrier == 2'(carrier))
                next_offset = cfg_pn_offset[carrier];
    end

    // a load waits a cycle in registers, well ahead of the generator's next batch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int gen = 0; gen < 2; gen++) begin
                pn_load[gen]       <= 1'b0;
                pn_load_index[gen] <= '0;
            end
        end else begin
            pn_load[0] <= 1'b0;
            pn_load[1] <= 1'b0;
            if (search_go) begin
                pn_load[0]       <= 1'b1;
                pn_load[1]       <= 1'b1;
                pn_load_index[0] <= pilot_index(comb_chip[14:10], cfg_pn_offset[0]);
                pn_load_index[1] <= pilot_index(comb_chip[14:10], cfg_pn_offset[1]);
            end else if (read_valid[5] && read_q_delay[5] == LAST_READ) begin
                pn_load[word_generator]       <= 1'b1;
                pn_load_index[word_generator] <= pilot_index(search_half_slot, next_offset);
            end
        end
    end

    always_comb begin
        pn_step[0] = 1'b0;
        pn_step[1] = 1'b0;
        if (read_valid[5])
            pn_step[word_generator] = 1'b1;
    end

    for (genvar gen = 0; gen < 2; gen++) begin : g_pn
        pn_gen u_pn_gen (
            .clk        (clk),
            .rst_n      (rst_n),
            .load       (pn_load[gen]),
            .load_index (pn_load_index[gen]),
            .step       (pn_step[gen]),
            .busy       (pn_busy[gen]),
            .index      (pn_index[gen]),
            .bit_i      (pn_bit_i[gen]),
            .bit_q      (pn_bit_q[gen])
        );
    end

    // correlators
    logic       drain_run;
    logic [4:0] drain_index;
    logic signed [14:0] drain_i;
    logic signed [14:0] drain_q;

    correlator_bank u_correlator_bank (
        .clk         (gclk),
        .rst_n       (rst_n),
        .in_valid    (read_valid[5]),
        .in_q        (read_q_delay[5]),
        .in_word     (word),
        .in_pn_i     (pn_bit_i[word_generator]),
        .in_pn_q     (pn_bit_q[word_generator]),
        .drain_index (drain_index),
        .drain_i     (drain_i),
        .drain_q     (drain_q)
    );

    // drain, one correlator a cycle after a batch's last accumulation
    logic       last_accumulate;
    logic [4:0] batch_block;
    logic [2:0] batch_stream;
    logic       batch_first;
    logic       batch_final;

    assign batch_first = first_half_slot && (batch_stream == 3'd0);
    assign batch_final = last_half_slot && (batch_stream == 3'd5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_accumulate <= 1'b0;
            drain_run       <= 1'b0;
            drain_index     <= '0;
            batch_block     <= '0;
            batch_stream    <= '0;
        end else begin
            last_accumulate <= read_valid[5] && (read_q_delay[5] == LAST_READ);
            if (issue && read_q == LAST_READ) begin
                batch_block  <= read_block;
                batch_stream <= read_stream;
            end
            if (last_accumulate) begin
                drain_run   <= 1'b1;
                drain_index <= '0;
            end else if (drain_run) begin
                drain_index <= drain_index + 5'd1;
                if (drain_index == 5'd31)
                    drain_run <= 1'b0;
            end
        end
    end

    // energy pipeline
    logic       turn_valid;
    logic       square_valid;
    logic       energy_valid;
    logic       sum_valid;
    logic [4:0] turn_index;
    logic [4:0] square_index;
    logic [4:0] energy_index;
    logic [4:0] sum_index;
    logic signed [14:0] rotated_i;
    logic signed [14:0] rotated_q;
    logic signed [11:0] corr_i;
    logic signed [11:0] corr_q;
    logic signed [11:0] scaled_i;
    logic signed [11:0] scaled_q;
    logic [21:0] product_i;
    logic [21:0] product_q;
    logic [21:0] square_i;
    logic [21:0] square_q;
    logic [22:0] energy;

    // corr = (1 - j) * sum, then asr by 4
    assign corr_i    = 12'((16'(rotated_i) + 16'(rotated_q)) >>> 4);
    assign corr_q    = 12'((16'(rotated_q) - 16'(rotated_i)) >>> 4);
    assign product_i = 22'(scaled_i * scaled_i);
    assign product_q = 22'(scaled_q * scaled_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_valid   <= 1'b0;
            square_valid <= 1'b0;
            energy_valid <= 1'b0;
            sum_valid    <= 1'b0;
            turn_index   <= '0;
            square_index <= '0;
            energy_index <= '0;
            sum_index    <= '0;
        end else begin
            turn_valid   <= drain_run;
            square_valid <= turn_valid;
            energy_valid <= square_valid;
            sum_valid    <= energy_valid;
            turn_index   <= drain_index;
            square_index <= turn_index;
            energy_index <= square_index;
            sum_index    <= energy_index;
        end
    end

    always_ff @(posedge gclk) begin
        if (drain_run) begin
            rotated_i <= drain_i;
            rotated_q <= drain_q;
        end
        if (turn_valid) begin
            scaled_i <= corr_i;
            scaled_q <= corr_q;
        end
        if (square_valid) begin
            square_i <= product_i;
            square_q <= product_q;
        end
        if (energy_valid)
            energy <= 23'(square_i) + 23'(square_q);
    end

    // energy rams: even h in ram 0, odd in ram 1, address h >> 1
    logic        ram_en [2];
    logic        ram_we [2];
    logic [8:0]  ram_addr [2];
    logic [31:0] ram_wdata;
    logic [31:0] ram_rdata [2];
    logic [31:0] energy_sum;

    assign energy_sum = batch_first ? 32'(energy) : ram_rdata[sum_index[0]] + 32'(energy);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int ram = 0; ram < 2; ram++) begin
                ram_en[ram]   <= 1'b0;
                ram_we[ram]   <= 1'b0;
                ram_addr[ram] <= '0;
            end
            ram_wdata <= '0;
        end else if (clearing) begin
            for (int ram = 0; ram < 2; ram++) begin
                ram_en[ram]   <= 1'b1;
                ram_we[ram]   <= 1'b1;
                ram_addr[ram] <= clear_addr;
            end
            ram_wdata <= '0;
        end else begin
            // reads for drain index j fall on cycles of one parity and writes
            // for j on the other, so a ram never sees both at once
            for (int ram = 0; ram < 2; ram++) begin
                ram_en[ram] <= 1'b0;
                ram_we[ram] <= 1'b0;
                if (turn_valid && !batch_first && turn_index[0] == ram[0]) begin
                    ram_en[ram]   <= 1'b1;
                    ram_addr[ram] <= {batch_block, turn_index[4:1]};
                end
                if (sum_valid && sum_index[0] == ram[0]) begin
                    ram_en[ram]   <= 1'b1;
                    ram_we[ram]   <= 1'b1;
                    ram_addr[ram] <= {batch_block, sum_index[4:1]};
                end
            end
            if (sum_valid)
                ram_wdata <= energy_sum;
        end
    end

    energy_ram u_energy_ram_0 (
        .clk   (clk),
        .en    (ram_en[0]),
        .we    (ram_we[0]),
        .addr  (ram_addr[0]),
        .wdata (ram_wdata),
        .rdata (ram_rdata[0])
    );

    energy_ram u_energy_ram_1 (
        .clk   (clk),
        .en    (ram_en[1]),
        .we    (ram_we[1]),
        .addr  (ram_addr[1]),
        .wdata (ram_wdata),
        .rdata (ram_rdata[1])
    );

    // final sums of the dwell
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid  <= 1'b0;
            final_h      <= '0;
            final_energy <= '0;
            dwell_done   <= 1'b0;
        end else begin
            final_valid <= sum_valid && batch_final;
            if (sum_valid && batch_final) begin
                final_h      <= {batch_block, sum_index};
                final_energy <= energy_sum;
            end
            dwell_done <= final_valid && (final_h == 10'd1023);
        end
    end

    // the gate opens with a block's first read and closes after its last sum
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (issue && read_state == READ_WAIT)
            busy <= 1'b1;
        else if (sum_valid && sum_index == 5'd31 && batch_stream == 3'd5)
            busy <= 1'b0;
    end

    // checks
    logic signed [11:0] chip_age;

    assign chip_age = 12'(frame_count) - 12'(search_w0) - 12'({read_block, 4'd0}) - 12'(read_q) + 12'sd47;

    logic [8:0] word_offset;

    always_comb begin
        word_offset = '0;
        for (int stream = 0; stream < 6; stream++)
            if (read_stream_delay[5] == 3'(stream))
                word_offset = cfg_pn_offset[stream % 3];
    end

    always_ff @(posedge clk) begin
        // every read must find its chip written and not yet overwritten
        if (rst_n && issue)
            assert (chip_age >= 12'sd0 && chip_age <= 12'sd511);

        // read q takes the pn of chip 1024*H + 464 + q of its carrier
        if (rst_n && read_valid[5])
            assert (!pn_busy[word_generator]
                    && pn_index[word_generator] == pilot_index(search_half_slot, word_offset)
                                             + 15'(read_q_delay[5]));

        // a search starts at c = 1024*H with the previous one finished
        if (rst_n && search_go)
            assert (comb_chip[9:0] == 10'd0 && read_state == READ_IDLE && !drain_run && !sum_valid);
    end

endmodule
