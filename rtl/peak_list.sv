module peak_list (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        clear,
    input  logic        in_valid,
    input  logic [9:0]  in_h,
    input  logic [31:0] in_energy,
    input  logic [31:0] thresh_low,
    input  logic [5:0]  spacing,

    output logic [7:0]  entry_valid,
    output logic [9:0]  entry_h [8],
    output logic [31:0] entry_energy [8]
);

    // candidate
    logic        candidate_valid;
    logic [9:0]  candidate_h;
    logic [31:0] candidate_energy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            candidate_valid <= 1'b0;
        else
            candidate_valid <= in_valid && !clear && (in_energy >= thresh_low);
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            candidate_h      <= in_h;
            candidate_energy <= in_energy;
        end
    end

    // For a < b, bit pair(a, b) is set when entry a ranks below entry b
    // (E_a <= E_b). Keeping the order lets the weakest entry, the lowest index
    // among equals, be found without comparing energies again.
    logic [27:0] below;

    function automatic int pair(input int a, input int b);
        return a * (15 - a) / 2 + b - a - 1;
    endfunction

    logic [7:0] neighbour;
    logic [7:0] stronger;
    logic [7:0] not_weaker;
    logic [7:0] free;
    logic [7:0] weakest;
    logic [7:0] lowest_free;
    logic       discard;
    logic       write;
    logic [7:0] target;

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            logic [9:0] distance;
            distance      = candidate_h - entry_h[e];
            neighbour[e]  = entry_valid[e] && (distance < {4'd0, spacing});
            stronger[e]   = entry_energy[e] > candidate_energy;
            not_weaker[e] = entry_energy[e] >= candidate_energy;
        end

        discard = |(neighbour & not_weaker);
        free    = ~entry_valid | neighbour;

        lowest_free = free & (~free + 8'd1);

        for (int a = 0; a < 8; a++) begin
            weakest[a] = 1'b1;
            for (int b = 0; b < 8; b++) begin
                if (b > a && !below[pair(a, b)])
                    weakest[a] = 1'b0;
                if (b < a && below[pair(b, a)])
                    weakest[a] = 1'b0;
            end
        end

        if (free != 8'd0) begin
            target = lowest_free;
            write  = candidate_valid && !discard;
        end else begin
            target = weakest;
            write  = candidate_valid && ((weakest & ~not_weaker) != 8'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            below       <= '0;
        end else if (clear) begin
            entry_valid <= '0;
        end else if (write) begin
            entry_valid <= (entry_valid & ~neighbour) | target;
            for (int a = 0; a < 8; a++) begin
                for (int b = a + 1; b < 8; b++) begin
                    if (target[a])
                        below[pair(a, b)] <= not_weaker[b];
                    else if (target[b])
                        below[pair(a, b)] <= !stronger[a];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 8; e++) begin
            if (write && target[e]) begin
                entry_h[e]      <= candidate_h;
                entry_energy[e] <= candidate_energy;
            end
        end
    end

endmodule
