module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic meta;
    logic held_n;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta   <= 1'b0;
            held_n <= 1'b0;
        end else begin
            meta   <= 1'b1;
            held_n <= meta;
        end
    end

    // a kit mux keeps the test bypass apart from other logic, so that holding
    // test_mode low cuts the raw reset off at this cell
    sg13g2_mux2_1 u_bypass (
        .A0 (held_n),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
