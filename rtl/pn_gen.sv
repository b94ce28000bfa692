module pn_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [14:0] load_index,
    input  logic        step,
    output logic        busy,
    output logic [14:0] index,
    output logic        bit_i,
    output logic        bit_q
);

    localparam logic [15:0] POLY_I = 16'b1010_0011_1010_0001;
    localparam logic [15:0] POLY_Q = 16'b1001_1100_0111_1001;

    function automatic logic [14:0] times_x(input logic [14:0] r, input logic [15:0] poly);
        logic [15:0] v;
        v = {r, 1'b0};
        if (v[15])
            v = v ^ poly;
        return v[14:0];
    endfunction

    function automatic logic [14:0] square(input logic [14:0] r, input logic [15:0] poly);
        logic [28:0] v;
        v = '0;
        for (int b = 0; b < 15; b++)
            v[2 * b] = r[b];
        for (int b = 28; b >= 15; b--)
            if (v[b])
                v[b -: 16] = v[b -: 16] ^ poly;
        return v[14:0];
    endfunction

    logic [14:0] state_i;
    logic [14:0] state_q;
    logic [14:0] target;
    logic [3:0]  bit_count;

    // square-and-multiply over the index bits, most significant first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_i   <= 15'd1;
            state_q   <= 15'd1;
            index     <= '0;
            target    <= '0;
            bit_count <= '0;
            busy      <= 1'b0;
        end else if (load) begin
            state_i   <= 15'd1;
            state_q   <= 15'd1;
            target    <= load_index;
            index     <= load_index;
            bit_count <= 4'd14;
            busy      <= 1'b1;
        end else if (busy) begin
            if (target[14]) begin
                state_i <= times_x(square(state_i, POLY_I), POLY_I);
                state_q <= times_x(square(state_q, POLY_Q), POLY_Q);
            end else begin
                state_i <= square(state_i, POLY_I);
                state_q <= square(state_q, POLY_Q);
            end
            target <= {target[13:0], 1'b0};
            if (bit_count == 4'd0)
                busy <= 1'b0;
            else
                bit_count <= bit_count - 4'd1;
        end else if (step) begin
            // the extra zero chip at index 32767 holds the state at x^0
            if (index == 15'h7fff) begin
                index <= '0;
            end else begin
                index   <= index + 15'd1;
                state_i <= times_x(state_i, POLY_I);
                state_q <= times_x(state_q, POLY_Q);
            end
        end
    end

    assign bit_i = (index != 15'h7fff) && state_i[14];
    assign bit_q = (index != 15'h7fff) && state_q[14];

endmodule
