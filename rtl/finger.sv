module finger #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // frame timing
    input  logic         frame_run,
    input  logic [6:0]   slot,
    input  logic [8:0]   wr_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // only the position in the half-slot is needed
    input  logic [14:0]  comb_chip,
    /* verilator lint_on UNUSEDSIGNAL */

    // stream s at [32*s +: 32]
    input  logic [191:0] buf_data,
    // carrier k at bit k
    input  logic [2:0]   pn_i,
    input  logic [2:0]   pn_q,

    input  logic [3:0]   cfg_mu_shift,
    input  logic [7:0]   cfg_pilot_amp,
    input  logic         cfg_nlms_en,

    // manager commands
    input  logic         cmd_valid,
    input  logic         cmd_op,
    input  logic [9:0]   cmd_delay,
    input  logic [1:0]   cmd_shift,
    input  logic         cmd_assign,

    // tap port
    input  logic         tap_en,
    input  logic         tap_we,
    input  logic [4:0]   tap_index,
    input  logic [63:0]  tap_wdata,
    output logic [63:0]  tap_rdata,

    output logic [8:0]   fing_addr_a,
    output logic [8:0]   fing_addr_b,
    output logic         active,
    output logic         included,
    output logic [9:0]   delay,
    output logic [19:0]  early,
    output logic [19:0]  late,
    // carrier k at [12*k +: 12]
    output logic [35:0]  est_i,
    output logic [35:0]  est_q
);

    localparam logic [6:0] READ_A_SLOT = 7'(2 * INDEX + 5);
    localparam logic [6:0] READ_B_SLOT = 7'(2 * INDEX + 6);
    localparam logic [6:0] FILL_SLOT   = 7'd19;
    localparam logic [6:0] FILTER_SLOT = 7'd19;
    localparam logic [6:0] UPDATE_SLOT = 7'd43;
    localparam logic [6:0] METRIC_SLOT = 7'd73;

    function automatic logic signed [11:0] sat12(input logic signed [13:0] value);
        if (value > 14'sd2047)
            return 12'sd2047;
        else if (value < -14'sd2048)
            return -12'sd2048;
        else
            return value[11:0];
    endfunction

    function automatic logic signed [15:0] sat16(input logic signed [22:0] value);
        if (value > 23'sd32767)
            return 16'sd32767;
        else if (value < -23'sd32768)
            return -16'sd32768;
        else
            return value[15:0];
    endfunction

    function automatic logic [11:0] carrier_field(input logic [35:0] word, input logic [1:0] carrier);
        case (carrier)
            2'd1:    return word[23:12];
            2'd2:    return word[35:24];
            default: return word[11:0];
        endcase
    endfunction

    function automatic logic carrier_bit(input logic [2:0] word, input logic [1:0] carrier);
        case (carrier)
            2'd1:    return word[1];
            2'd2:    return word[2];
            default: return word[0];
        endcase
    endfunction

    function automatic logic [15:0] magnitude(input logic signed [15:0] value);
        return value[15] ? 16'(-value) : 16'(value);
    endfunction

    // slot decodes, registered one slot ahead
    logic [6:0] next_slot;
    logic [6:0] filter_offset;
    logic [6:0] update_offset;
    logic [6:0] metric_offset;
    logic       read_a_slot;
    logic       read_b_slot;
    logic       fill_slot;
    logic       pilot_slot;
    logic       filter_slot;
    logic       update_slot;
    logic       metric_slot;
    logic       period_end_slot;
    logic [4:0] slot_index;

    assign next_slot     = slot == 7'd83 ? 7'd0 : slot + 7'd1;
    assign filter_offset = next_slot - FILTER_SLOT;
    assign update_offset = next_slot - UPDATE_SLOT;
    assign metric_offset = next_slot - METRIC_SLOT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_a_slot <= 1'b0;
            read_b_slot <= 1'b0;
            fill_slot   <= 1'b0;
            pilot_slot   <= 1'b0;
            filter_slot <= 1'b0;
            update_slot <= 1'b0;
            metric_slot <= 1'b0;
            period_end_slot <= 1'b0;
            slot_index  <= '0;
        end else begin
            read_a_slot <= frame_run && next_slot == READ_A_SLOT;
            read_b_slot <= frame_run && next_slot == READ_B_SLOT;
            fill_slot   <= frame_run && next_slot == FILL_SLOT;
            pilot_slot   <= frame_run && next_slot == FILL_SLOT + 7'd1;
            filter_slot <= frame_run && next_slot >= FILTER_SLOT && filter_offset < 7'd24;
            update_slot <= frame_run && next_slot >= UPDATE_SLOT && update_offset < 7'd24;
            metric_slot <= frame_run && next_slot >= METRIC_SLOT && metric_offset < 7'd6;
            period_end_slot <= frame_run && next_slot == 7'd83 && comb_chip[3:0] == 4'd15;
            if (next_slot >= METRIC_SLOT && metric_offset >= 7'd3)
                slot_index <= {metric_offset[1:0] - 2'd3, 3'd5};
            else if (next_slot >= METRIC_SLOT)
                slot_index <= {metric_offset[1:0], 3'd3};
            else if (next_slot >= UPDATE_SLOT)
                slot_index <= update_offset[4:0];
            else
                slot_index <= filter_offset[4:0];
        end
    end

    // a timing move waits for the edge that ends a walsh period, so that every chip of a period
    // is combined from the same fingers
    logic [1:0] pending_shift;
    logic       shift_down;
    logic       shift_up;

    assign shift_down = period_end_slot && pending_shift == 2'd1;
    assign shift_up   = period_end_slot && pending_shift == 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending_shift <= '0;
        else if (cmd_valid)
            pending_shift <= cmd_op ? 2'd0 : cmd_shift;
        else if (period_end_slot)
            pending_shift <= '0;
    end

    // delay, fill count and inclusion, which changes only in a period's first frame
    logic signed [3:0] fill;
    logic              period_start;

    assign period_start = comb_chip[3:0] == 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active   <= 1'b0;
            delay    <= '0;
            fill     <= '0;
            included <= 1'b0;
        end else if (cmd_valid && (cmd_op || cmd_shift == 2'd0)) begin
            if (cmd_op) begin
                active <= 1'b0;
            end else begin
                active <= 1'b1;
                delay  <= cmd_delay;
                fill   <= cmd_assign ? -4'sd3 : 4'sd0;
            end
            included <= 1'b0;
        end else if (shift_down || shift_up) begin
            delay    <= shift_down ? delay + 10'd1 : delay - 10'd1;
            fill     <= 4'sd0;
            included <= 1'b0;
        end else if (active && fill_slot) begin
            if (fill != 4'sd5)
                fill <= fill + 4'sd1;
            if (period_start)
                included <= fill >= 4'sd4;
        end
    end

    // a move rotates the taps instead of shifting them, and tap t of carrier k sits in word 8*k + (t + rotation) mod 8
    logic [2:0] rotation;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rotation <= '0;
        else if (shift_down)
            rotation <= rotation + 3'd1;
        else if (shift_up)
            rotation <= rotation - 3'd1;
    end

    // finger clock
    logic finger_clk;

    clock_gate u_finger_gate (
        .clk       (clk),
        .enable    (active || tap_en),
        .test_mode (test_mode),
        .gclk      (finger_clk)
    );

    // read addresses
    logic [8:0] offset_a;
    logic [8:0] offset_b;

    assign offset_a = delay[9:1] + 9'd2;
    assign offset_b = offset_a + 9'(delay[0]);

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
            fing_addr_a <= '0;
            fing_addr_b <= '0;
        end else begin
            fing_addr_a <= wr_addr + 9'd1 + offset_a;
            fing_addr_b <= wr_addr + 9'd1 + offset_b;
        end
    end

    // sample windows, W[j] of stream s is window[s][j] = {Q, I}
    logic [9:0][15:0] window [6];
    logic             window_clk;
    logic             upper_half;

    assign upper_half = read_a_slot == delay[0];

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (active && (read_a_slot || read_b_slot)),
        .test_mode (test_mode),
        .gclk      (window_clk)
    );

    always_ff @(posedge window_clk) begin
        for (int s = 0; s < 6; s++)
            window[s] <= {upper_half ? buf_data[32*s+16 +: 16] : buf_data[32*s +: 16], window[s][9:1]};
    end

    // update in this frame
    logic pilot_chip;
    logic update_frame;

    assign pilot_chip = comb_chip[9:0] >= 10'd464 && comb_chip[9:0] <= 10'd559;

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n)
            update_frame <= 1'b0;
        else if (pilot_slot)
            update_frame <= included && pilot_chip && cfg_nlms_en;
    end

    // filter, update and metric passes
    logic filter_issue;
    logic update_issue;
    logic metric_issue;

    assign filter_issue = active && filter_slot;
    assign update_issue = included && update_frame && update_slot;
    assign metric_issue = active && metric_slot;

    logic [3:1] filter_valid;
    logic [2:1] filter_first;
    logic [3:1] filter_last;
    logic [1:0] filter_carrier [1:3];
    logic [4:1] update_valid;
    logic [4:0] update_index [1:4];
    logic [2:1] metric_valid;
    logic [2:1] metric_first;
    logic [2:1] metric_late;

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_valid <= '0;
            filter_first <= '0;
            filter_last  <= '0;
            update_valid <= '0;
            metric_valid <= '0;
            metric_first <= '0;
            metric_late  <= '0;
            for (int n = 1; n <= 3; n++)
                filter_carrier[n] <= '0;
            for (int n = 1; n <= 4; n++)
                update_index[n] <= '0;
        end else begin
            filter_valid <= {filter_valid[2:1], filter_issue};
            filter_first <= {filter_first[1], slot_index[2:0] == 3'd0};
            filter_last  <= {filter_last[2:1], slot_index[2:0] == 3'd7};
            filter_carrier[1] <= slot_index[4:3];
            filter_carrier[2] <= filter_carrier[1];
            filter_carrier[3] <= filter_carrier[2];

            update_valid <= {update_valid[3:1], update_issue};
            update_index[1] <= slot_index;
            for (int n = 2; n <= 4; n++)
                update_index[n] <= update_index[n-1];

            metric_valid <= {metric_valid[1], metric_issue};
            metric_first <= {metric_first[1], slot_index[4:3] == 2'd0};
            metric_late  <= {metric_late[1], slot_index[2:0] == 3'd5};
        end
    end

    // tap bank, one gated word per tap holding {a1.Q, a1.I, a0.Q, a0.I}
    logic [2:0][7:0][63:0] taps;
    logic        tap_port_write;
    logic        update_write;
    logic [4:0]  tap_logical;
    logic [2:0]  tap_read_position;
    logic [63:0] tap_selected;
    logic [4:0]  tap_write_word;
    logic [63:0] tap_write_data;
    logic [63:0] new_tap;
    logic [2:0]  cleared_position;
    logic [23:0] tap_word_enable;

    assign tap_port_write = tap_en && tap_we;
    assign update_write   = update_valid[4];

    always_comb begin
        if (tap_en)
            tap_logical = tap_index;
        else if (update_valid[2])
            tap_logical = update_index[2];
        else
            tap_logical = slot_index;
    end

    assign tap_read_position = tap_logical[2:0] + rotation;

    always_comb begin
        case (tap_logical[4:3])
            2'd1:    tap_selected = taps[1][tap_read_position];
            2'd2:    tap_selected = taps[2][tap_read_position];
            default: tap_selected = taps[0][tap_read_position];
        endcase
    end
    assign tap_write_word   = tap_en ? {tap_index[4:3], tap_index[2:0] + rotation}
                                     : {update_index[4][4:3], update_index[4][2:0] + rotation};
    assign tap_write_data   = shift_down || shift_up ? 64'd0 : tap_en ? tap_wdata : new_tap;
    assign cleared_position = shift_down ? rotation : rotation - 3'd1;

    for (genvar n = 0; n < 24; n++) begin : g_tap
        logic        tap_clk;
        logic [63:0] word;

        assign tap_word_enable[n] = ((tap_port_write || update_write) && tap_write_word == 5'(n))
                                    || ((shift_down || shift_up) && cleared_position == 3'(n % 8));

        clock_gate u_tap_gate (
            .clk       (clk),
            .enable    (tap_word_enable[n]),
            .test_mode (test_mode),
            .gclk      (tap_clk)
        );

        always_ff @(posedge tap_clk)
            word <= tap_write_data;

        assign taps[n / 8][n % 8] = word;
    end

    // sample and tap selection
    logic [15:0] sample [2];
    logic [63:0] tap;

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample[0] <= '0;
            sample[1] <= '0;
            tap       <= '0;
        end else begin
            if (filter_issue || update_issue) begin
                case (slot_index[4:3])
                    2'd1: begin
                        sample[0] <= window[1][slot_index[2:0]];
                        sample[1] <= window[4][slot_index[2:0]];
                    end
                    2'd2: begin
                        sample[0] <= window[2][slot_index[2:0]];
                        sample[1] <= window[5][slot_index[2:0]];
                    end
                    default: begin
                        sample[0] <= window[0][slot_index[2:0]];
                        sample[1] <= window[3][slot_index[2:0]];
                    end
                endcase
            end
            if (tap_en || filter_issue || update_valid[2] || metric_issue)
                tap <= tap_selected;
        end
    end

    assign tap_rdata = tap;

    logic signed [15:0] tap_i [2];
    logic signed [15:0] tap_q [2];
    logic signed [7:0]  x_i [2];
    logic signed [7:0]  x_q [2];

    always_comb begin
        for (int a = 0; a < 2; a++) begin
            tap_i[a] = tap[32*a +: 16];
            tap_q[a] = tap[32*a+16 +: 16];
            x_i[a]   = sample[a][7:0];
            x_q[a]   = sample[a][15:8];
        end
    end

    // filter products and window power
    logic signed [23:0] product_ii [2];
    logic signed [23:0] product_qq [2];
    logic signed [23:0] product_iq [2];
    logic signed [23:0] product_qi [2];
    logic signed [15:0] square [4];
    logic        [16:0] power_term;

    always_comb begin
        square[0] = x_i[0] * x_i[0];
        square[1] = x_q[0] * x_q[0];
        square[2] = x_i[1] * x_i[1];
        square[3] = x_q[1] * x_q[1];
    end

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int a = 0; a < 2; a++) begin
                product_ii[a] <= '0;
                product_qq[a] <= '0;
                product_iq[a] <= '0;
                product_qi[a] <= '0;
            end
            power_term <= '0;
        end else begin
            for (int a = 0; a < 2; a++) begin
                product_ii[a] <= tap_i[a] * x_i[a];
                product_qq[a] <= tap_q[a] * x_q[a];
                product_iq[a] <= tap_i[a] * x_q[a];
                product_qi[a] <= tap_q[a] * x_i[a];
            end
            power_term <= 17'(square[0][14:0]) + 17'(square[1][14:0]) + 17'(square[2][14:0]) + 17'(square[3][14:0]);
        end
    end

    // filter and power accumulation
    logic signed [27:0] acc_i;
    logic signed [27:0] acc_q;
    logic        [19:0] power;

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= '0;
            acc_q <= '0;
            power <= '0;
        end else if (filter_valid[2]) begin
            acc_i <= (filter_first[2] ? 28'sd0 : acc_i) + 28'(product_ii[0]) - 28'(product_qq[0])
                                                          + 28'(product_ii[1]) - 28'(product_qq[1]);
            acc_q <= (filter_first[2] ? 28'sd0 : acc_q) + 28'(product_iq[0]) + 28'(product_qi[0])
                                                          + 28'(product_iq[1]) + 28'(product_qi[1]);
            power <= (filter_first[2] ? 20'd0 : power) + 20'(power_term);
        end
    end

    // chip estimates and step sizes
    logic signed [13:0] rounded_i;
    logic signed [13:0] rounded_q;
    logic        [4:0]  leading_one;
    logic        [5:0]  step_sum;
    logic        [4:0]  step [3];

    assign rounded_i = acc_i[27:14] + 14'(acc_i[13]);
    assign rounded_q = acc_q[27:14] + 14'(acc_q[13]);

    always_comb begin
        leading_one = '0;
        for (int b = 1; b < 20; b++)
            if (power[b])
                leading_one = 5'(b);
    end

    assign step_sum = 6'(leading_one) + 6'(cfg_mu_shift);

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
            est_i <= '0;
            est_q <= '0;
            for (int k = 0; k < 3; k++)
                step[k] <= '0;
        end else if (cmd_valid && cmd_op) begin
            est_i <= '0;
            est_q <= '0;
        end else if (filter_valid[3] && filter_last[3]) begin
            est_i[12*filter_carrier[3] +: 12] <= included ? sat12(rounded_i) : 12'd0;
            est_q[12*filter_carrier[3] +: 12] <= included ? sat12(rounded_q) : 12'd0;
            step[filter_carrier[3]] <= step_sum > 6'd14 ? 5'(step_sum - 6'd14) : 5'd0;
        end
    end

    // pilot error, loaded as each carrier's update pass starts
    logic        [1:0]  update_carrier;
    logic signed [8:0]  pilot_amp;
    logic signed [8:0]  ref_i;
    logic signed [8:0]  ref_q;
    logic signed [11:0] y_i;
    logic signed [11:0] y_q;
    logic signed [11:0] error_i;
    logic signed [11:0] error_q;

    assign update_carrier = slot_index[4:3];
    assign pilot_amp      = 9'(cfg_pilot_amp);
    assign ref_i          = carrier_bit(pn_i, update_carrier) ? -pilot_amp : pilot_amp;
    assign ref_q          = carrier_bit(pn_q, update_carrier) ? -pilot_amp : pilot_amp;
    assign y_i            = carrier_field(est_i, update_carrier);
    assign y_q            = carrier_field(est_q, update_carrier);

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_i <= '0;
            error_q <= '0;
        end else if (update_issue && slot_index[2:0] == 3'd0) begin
            error_i <= sat12(14'(ref_i) - 14'(y_i));
            error_q <= sat12(14'(ref_q) - 14'(y_q));
        end
    end

    // u = e * conj(x), rnd(u, s) taken as asr(asr(2u, s) + 1, 1)
    logic signed [20:0] u_i [2];
    logic signed [20:0] u_q [2];
    logic signed [21:0] shifted_i [2];
    logic signed [21:0] shifted_q [2];
    logic        [4:0]  update_step;

    always_comb begin
        case (update_index[2][4:3])
            2'd1:    update_step = step[1];
            2'd2:    update_step = step[2];
            default: update_step = step[0];
        endcase
    end

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int a = 0; a < 2; a++) begin
                u_i[a]       <= '0;
                u_q[a]       <= '0;
                shifted_i[a] <= '0;
                shifted_q[a] <= '0;
            end
            new_tap <= '0;
        end else begin
            for (int a = 0; a < 2; a++) begin
                u_i[a]       <= error_i * x_i[a] + error_q * x_q[a];
                u_q[a]       <= error_q * x_i[a] - error_i * x_q[a];
                shifted_i[a] <= $signed({u_i[a], 1'b0}) >>> update_step;
                shifted_q[a] <= $signed({u_q[a], 1'b0}) >>> update_step;
                // w + asr(q + 1, 1) is computed as asr(2w + q + 1, 1)
                new_tap[32*a +: 16]    <= sat16((23'(tap_i[a]) * 23'sd2 + 23'(shifted_i[a]) + 23'sd1) >>> 1);
                new_tap[32*a+16 +: 16] <= sat16((23'(tap_q[a]) * 23'sd2 + 23'(shifted_q[a]) + 23'sd1) >>> 1);
            end
        end
    end

    // early-late metric over taps 3 and 5
    logic [17:0] metric_term;

    always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_term <= '0;
            early       <= '0;
            late        <= '0;
        end else begin
            metric_term <= 18'(magnitude(tap_i[0])) + 18'(magnitude(tap_q[0]))
                         + 18'(magnitude(tap_i[1])) + 18'(magnitude(tap_q[1]));
            // excluded fingers report zero, so unloaded taps never show
            if (metric_valid[2] && !metric_late[2])
                early <= included ? (metric_first[2] ? 20'd0 : early) + 20'(metric_term) : 20'd0;
            if (metric_valid[2] && metric_late[2])
                late <= included ? (metric_first[2] ? 20'd0 : late) + 20'(metric_term) : 20'd0;
        end
    end

    // protocol checks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            tap_port_excluded: assert (!(tap_en && included));
            command_in_slot_83: assert (!cmd_valid || slot == 7'd83);
            tap_port_not_in_move: assert (!(tap_port_write && (shift_down || shift_up)));
        end
    end

endmodule
