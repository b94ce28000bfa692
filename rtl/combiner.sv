module combiner #(
    parameter int NUM_FINGERS = 6
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_mode,

    // frame timing
    input  logic                      frame_run,
    input  logic [6:0]                slot,
    input  logic [14:0]               comb_chip,
    input  logic                      apply,

    // finger f, carrier k at [12*(3*f + k) +: 12]
    input  logic [NUM_FINGERS*36-1:0] est_i,
    input  logic [NUM_FINGERS*36-1:0] est_q,

    input  logic [3:0]                cfg_scale,
    // carrier k at [9*k +: 9]
    input  logic [26:0]               cfg_pn_offset,

    // carrier k at bit k
    output logic [2:0]                pn_i,
    output logic [2:0]                pn_q,

    output logic                      sym_valid,
    output logic [39:0]               sym_data,
    input  logic                      sym_ready,
    output logic                      overflow_event
);

    localparam logic [6:0] SUM_SLOT    = 7'd64;
    localparam logic [6:0] FINISH_SLOT = 7'd66;

    function automatic logic carrier_bit(input logic [2:0] word, input logic [1:0] carrier);
        case (carrier)
            2'd1:    return word[1];
            2'd2:    return word[2];
            default: return word[0];
        endcase
    endfunction

    function automatic logic [11:0] carrier_field(input logic [35:0] word, input logic [1:0] carrier);
        case (carrier)
            2'd1:    return word[23:12];
            2'd2:    return word[35:24];
            default: return word[11:0];
        endcase
    endfunction

    function automatic logic [8:0] sat8(input logic signed [20:0] value);
        if (value > 21'sd127)
            return {1'b1, 8'sd127};
        else if (value < -21'sd128)
            return {1'b1, -8'sd128};
        else
            return {1'b0, value[7:0]};
    endfunction

    logic frame_start;

    assign frame_start = frame_run && slot == 7'd0;

    // pn of chip c, reloaded every frame so that slews and offset changes need no care
    logic [2:0] pn_busy;

    for (genvar k = 0; k < 3; k++) begin : g_pn
        /* verilator lint_off UNUSEDSIGNAL */
        logic [14:0] pn_index;
        /* verilator lint_on UNUSEDSIGNAL */

        pn_gen u_pn_gen (
            .clk        (clk),
            .rst_n      (rst_n),
            .load       (frame_start),
            .load_index (comb_chip - {cfg_pn_offset[9*k +: 9], 6'd0}),
            .step       (1'b0),
            .busy       (pn_busy[k]),
            .index      (pn_index),
            .bit_i      (pn_i[k]),
            .bit_q      (pn_q[k])
        );
    end

    // slot decodes, registered one slot ahead
    logic [6:0] next_slot;
    logic [6:0] sum_offset;
    logic       sum_slot;
    logic [1:0] sum_carrier;
    logic       finish_slot;

    assign next_slot  = slot == 7'd83 ? 7'd0 : slot + 7'd1;
    assign sum_offset = next_slot - SUM_SLOT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_slot    <= 1'b0;
            sum_carrier <= '0;
            finish_slot <= 1'b0;
        end else begin
            sum_slot    <= frame_run && next_slot >= SUM_SLOT && sum_offset < 7'd3;
            sum_carrier <= sum_offset[1:0];
            finish_slot <= frame_run && next_slot == FINISH_SLOT;
        end
    end

    // finger sum
    logic signed [14:0] sum_i;
    logic signed [14:0] sum_q;
    logic signed [14:0] z_i;
    logic signed [14:0] z_q;
    logic               z_valid;
    logic        [1:0]  z_carrier;

    always_comb begin
        sum_i = '0;
        sum_q = '0;
        for (int f = 0; f < NUM_FINGERS; f++) begin
            sum_i = sum_i + 15'($signed(carrier_field(est_i[36*f +: 36], sum_carrier)));
            sum_q = sum_q + 15'($signed(carrier_field(est_q[36*f +: 36], sum_carrier)));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_i       <= '0;
            z_q       <= '0;
            z_valid   <= 1'b0;
            z_carrier <= '0;
        end else begin
            z_valid   <= sum_slot;
            z_carrier <= sum_carrier;
            if (sum_slot) begin
                z_i <= sum_i;
                z_q <= sum_q;
            end
        end
    end

    // descrambling, v = z * conj(p)
    logic signed [15:0] z_i_signed;
    logic signed [15:0] z_q_signed;
    logic signed [15:0] v_i [3];
    logic signed [15:0] v_q [3];

    assign z_i_signed = 16'(z_i);
    assign z_q_signed = 16'(z_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                v_i[k] <= '0;
                v_q[k] <= '0;
            end
        end else if (z_valid) begin
            v_i[z_carrier] <= (carrier_bit(pn_i, z_carrier) ? -z_i_signed : z_i_signed)
                            + (carrier_bit(pn_q, z_carrier) ? -z_q_signed : z_q_signed);
            v_q[z_carrier] <= (carrier_bit(pn_i, z_carrier) ? -z_q_signed : z_q_signed)
                            - (carrier_bit(pn_q, z_carrier) ? -z_i_signed : z_i_signed);
        end
    end

    // periods that began before the first apply frame or across a slew are not output
    logic        armed;
    logic        whole;
    logic [14:0] last_chip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed     <= 1'b0;
            whole     <= 1'b0;
            last_chip <= '0;
        end else if (frame_start) begin
            last_chip <= comb_chip;
            if (apply)
                armed <= 1'b1;
            if (comb_chip[3:0] == 4'd0)
                whole <= armed || apply;
            else if (comb_chip != last_chip + 15'd1)
                whole <= 1'b0;
        end
    end

    // staging decision as the walsh pass of a period's last chip starts
    logic       resync;
    logic       period_first;
    logic [3:0] period_scale;
    logic       finish;
    logic       first_of_half_slot;
    logic       staging_busy;
    logic       accept;
    logic [4:0] read_beat;

    assign finish             = finish_slot && comb_chip[3:0] == 4'd15 && whole;
    assign staging_busy       = sym_valid || read_beat != 5'd24;
    assign accept             = finish && !staging_busy && !(resync && !first_of_half_slot);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync         <= 1'b0;
            period_first   <= 1'b0;
            period_scale   <= '0;
            overflow_event <= 1'b0;
        end else begin
            overflow_event <= finish && !accept;
            if (accept) begin
                resync       <= 1'b0;
                period_first <= first_of_half_slot;
                period_scale <= cfg_scale;
            end else if (finish) begin
                resync <= 1'b1;
            end
        end
    end

    // the first whole period finished after an apply frame is first of its half-slot, whatever the slew
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            first_of_half_slot <= 1'b0;
        else if (frame_start && apply)
            first_of_half_slot <= 1'b1;
        else if (finish)
            first_of_half_slot <= 1'b0;
    end

    // walsh pass, one beat (two codes of a carrier) a cycle from FINISH_SLOT on
    // The pass ends in slot 7 of the next frame, which may be an apply frame with a new chip and scale,
    // so the chip index and the period's scale are held for it.
    logic       walsh_run;
    logic [4:0] walsh_beat;
    logic [3:0] walsh_chip;
    logic       walsh_output;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walsh_run    <= 1'b0;
            walsh_beat   <= '0;
            walsh_chip   <= '0;
            walsh_output <= 1'b0;
        end else if (finish_slot) begin
            walsh_run    <= 1'b1;
            walsh_beat   <= '0;
            walsh_chip   <= comb_chip[3:0];
            walsh_output <= accept;
        end else if (walsh_run) begin
            if (walsh_beat == 5'd23)
                walsh_run <= 1'b0;
            walsh_beat <= walsh_beat + 5'd1;
        end
    end

    // accumulators, beat j holds {Q1, I1, Q0, I0} of codes 2k and 2k+1 of carrier j / 8
    logic [2:0][7:0][83:0] walsh;
    logic       [83:0] walsh_read;
    logic signed [15:0] beat_v_i;
    logic signed [15:0] beat_v_q;
    logic              add_valid;
    logic        [4:0] add_beat;
    logic       [83:0] walsh_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walsh_read <= '0;
            beat_v_i   <= '0;
            beat_v_q   <= '0;
            add_valid  <= 1'b0;
            add_beat   <= '0;
        end else begin
            add_valid <= walsh_run;
            add_beat  <= walsh_beat;
            if (walsh_run) begin
                case (walsh_beat[4:3])
                    2'd1: begin
                        walsh_read <= walsh[1][walsh_beat[2:0]];
                        beat_v_i   <= v_i[1];
                        beat_v_q   <= v_q[1];
                    end
                    2'd2: begin
                        walsh_read <= walsh[2][walsh_beat[2:0]];
                        beat_v_i   <= v_i[2];
                        beat_v_q   <= v_q[2];
                    end
                    default: begin
                        walsh_read <= walsh[0][walsh_beat[2:0]];
                        beat_v_i   <= v_i[0];
                        beat_v_q   <= v_q[0];
                    end
                endcase
            end
        end
    end

    always_comb begin
        for (int n = 0; n < 2; n++) begin
            logic [3:0]         code;
            logic signed [20:0] base_i;
            logic signed [20:0] base_q;
            code   = {add_beat[2:0], 1'(n)};
            base_i = walsh_chip == 4'd0 ? 21'sd0 : $signed(walsh_read[42*n +: 21]);
            base_q = walsh_chip == 4'd0 ? 21'sd0 : $signed(walsh_read[42*n+21 +: 21]);
            if (^(code & walsh_chip)) begin
                walsh_sum[42*n +: 21]    = base_i - 21'(beat_v_i);
                walsh_sum[42*n+21 +: 21] = base_q - 21'(beat_v_q);
            end else begin
                walsh_sum[42*n +: 21]    = base_i + 21'(beat_v_i);
                walsh_sum[42*n+21 +: 21] = base_q + 21'(beat_v_q);
            end
        end
    end

    for (genvar j = 0; j < 24; j++) begin : g_walsh
        logic        walsh_clk;
        logic [83:0] pair;

        clock_gate u_walsh_gate (
            .clk       (clk),
            .enable    (add_valid && add_beat == 5'(j)),
            .test_mode (test_mode),
            .gclk      (walsh_clk)
        );

        always_ff @(posedge walsh_clk)
            pair <= walsh_sum;

        assign walsh[j / 8][j % 8] = pair;
    end

    // scaling of the final sums, rnd(acc, SCALE) taken as asr(asr(2*acc, SCALE) + 1, 1)
    logic signed [20:0] final_sum [4];
    logic signed [21:0] shifted [4];
    logic signed [21:0] plus_one [4];
    logic        [8:0]  limited [4];
    logic        [2:1]  scale_valid;
    logic        [4:0]  scale_beat [1:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid   <= '0;
            scale_beat[1] <= '0;
            scale_beat[2] <= '0;
            for (int n = 0; n < 4; n++) begin
                final_sum[n] <= '0;
                shifted[n]   <= '0;
            end
        end else begin
            scale_valid   <= {scale_valid[1], add_valid && walsh_output && walsh_chip == 4'd15};
            scale_beat[1] <= add_beat;
            scale_beat[2] <= scale_beat[1];
            for (int n = 0; n < 4; n++) begin
                final_sum[n] <= walsh_sum[21*n +: 21];
                shifted[n]   <= $signed({final_sum[n], 1'b0}) >>> period_scale;
            end
        end
    end

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            plus_one[n] = shifted[n] + 22'sd1;
            limited[n]  = sat8(plus_one[n][21:1]);
        end
    end

    // staging buffer, beat j holds {clip1, clip0, Q1, I1, Q0, I0}
    logic [2:0][7:0][33:0] staging;
    logic       [33:0] staging_read;
    logic       [33:0] staging_word;

    assign staging_word = {limited[2][8] || limited[3][8], limited[0][8] || limited[1][8],
                           limited[3][7:0], limited[2][7:0], limited[1][7:0], limited[0][7:0]};

    for (genvar j = 0; j < 24; j++) begin : g_staging
        logic        staging_clk;
        logic [33:0] beat;

        clock_gate u_staging_gate (
            .clk       (clk),
            .enable    (scale_valid[2] && scale_beat[2] == 5'(j)),
            .test_mode (test_mode),
            .gclk      (staging_clk)
        );

        always_ff @(posedge staging_clk)
            beat <= staging_word;

        assign staging[j / 8][j % 8] = beat;
    end

    always_comb begin
        case (read_beat[4:3])
            2'd1:    staging_read = staging[1][read_beat[2:0]];
            2'd2:    staging_read = staging[2][read_beat[2:0]];
            default: staging_read = staging[0][read_beat[2:0]];
        endcase
    end

    // output beats
    logic [4:0] written_beats;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_beats <= '0;
            read_beat     <= 5'd24;
            sym_valid     <= 1'b0;
            sym_data      <= '0;
        end else if (accept) begin
            written_beats <= '0;
            read_beat     <= '0;
        end else begin
            if (scale_valid[2])
                written_beats <= scale_beat[2] + 5'd1;
            if ((!sym_valid || sym_ready) && read_beat < written_beats) begin
                sym_valid <= 1'b1;
                sym_data  <= {read_beat[4:3], read_beat[2:0], period_first, staging_read};
                read_beat <= read_beat + 5'd1;
            end else if (sym_ready) begin
                sym_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            pn_ready_for_fingers: assert (!(frame_run && slot >= 7'd16 && pn_busy != 3'd0));
        end
    end

endmodule
