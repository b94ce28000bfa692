module correlator_bank (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               in_valid,
    input  logic [6:0]         in_q,
    input  logic [31:0]        in_word,
    input  logic               in_pn_i,
    input  logic               in_pn_q,

    input  logic [4:0]         drain_index,
    output logic signed [14:0] drain_i,
    output logic signed [14:0] drain_q
);

    // read q reaches pair i (correlators 2i and 2i+1) for i <= q <= i+95
    function automatic logic [15:0] pairs_reached(input logic [6:0] q);
        logic [15:0] mask;
        for (int i = 0; i < 16; i++)
            mask[i] = (q >= 7'(i)) && (q <= 7'(i + 95));
        return mask;
    endfunction

    function automatic logic [15:0] pairs_starting(input logic [6:0] q);
        logic [15:0] mask;
        for (int i = 0; i < 16; i++)
            mask[i] = (q == 7'(i));
        return mask;
    endfunction

    // conj(p) = (1 - j) * u with u = 1, j, -1, -j for {bI, bQ} = 00, 01, 11, 10, so
    // the bank sums x * u and the drain takes (1 - j) once
    function automatic logic signed [8:0] rotate_real(input logic [1:0] pn,
                                                      input logic signed [8:0] x_i,
                                                      input logic signed [8:0] x_q,
                                                      input logic signed [8:0] neg_i,
                                                      input logic signed [8:0] neg_q);
        case (pn)
            2'b00:   return x_i;
            2'b01:   return neg_q;
            2'b11:   return neg_i;
            default: return x_q;
        endcase
    endfunction

    function automatic logic signed [8:0] rotate_imag(input logic [1:0] pn,
                                                      input logic signed [8:0] x_i,
                                                      input logic signed [8:0] x_q,
                                                      input logic signed [8:0] neg_i,
                                                      input logic signed [8:0] neg_q);
        case (pn)
            2'b00:   return x_q;
            2'b01:   return x_i;
            2'b11:   return neg_q;
            default: return neg_i;
        endcase
    endfunction

    logic        term_valid;
    logic [15:0] term_reach;
    logic [15:0] term_start;
    logic [1:0]  pn_shift [16];
    logic signed [8:0] term_i [2];
    logic signed [8:0] term_q [2];
    logic signed [8:0] term_neg_i [2];
    logic signed [8:0] term_neg_q [2];

    logic signed [14:0] sum_i [32];
    logic signed [14:0] sum_q [32];

    // terms and pn shift register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            term_valid <= 1'b0;
        else
            term_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            for (int phase = 0; phase < 2; phase++) begin
                logic signed [8:0] sample_i;
                logic signed [8:0] sample_q;
                sample_i = 9'(signed'(in_word[16 * phase +: 8]));
                sample_q = 9'(signed'(in_word[16 * phase + 8 +: 8]));
                term_i[phase]     <= sample_i;
                term_q[phase]     <= sample_q;
                term_neg_i[phase] <= -sample_i;
                term_neg_q[phase] <= -sample_q;
            end
            pn_shift[0] <= {in_pn_i, in_pn_q};
            for (int i = 1; i < 16; i++)
                pn_shift[i] <= pn_shift[i - 1];
            term_reach <= pairs_reached(in_q);
            term_start <= pairs_starting(in_q);
        end
    end

    // accumulate, adding zero to pairs not reached
    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            for (int phase = 0; phase < 2; phase++) begin
                logic add;
                logic signed [14:0] base_i;
                logic signed [14:0] base_q;
                logic signed [8:0]  step_i;
                logic signed [8:0]  step_q;
                add    = term_valid && term_reach[i];
                base_i = (add && term_start[i]) ? 15'sd0 : sum_i[2 * i + phase];
                base_q = (add && term_start[i]) ? 15'sd0 : sum_q[2 * i + phase];
                step_i = add ? rotate_real(pn_shift[i], term_i[phase], term_q[phase],
                                           term_neg_i[phase], term_neg_q[phase]) : 9'sd0;
                step_q = add ? rotate_imag(pn_shift[i], term_i[phase], term_q[phase],
                                           term_neg_i[phase], term_neg_q[phase]) : 9'sd0;
                sum_i[2 * i + phase] <= base_i + 15'(step_i);
                sum_q[2 * i + phase] <= base_q + 15'(step_q);
            end
        end
    end

    assign drain_i = sum_i[drain_index];
    assign drain_q = sum_q[drain_index];

endmodule
