module chipbuf_ram (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] macro_rdata;

    // port 1 is not used
    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (macro_rdata),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // dout0 settles after the falling edge, so it goes straight into a flop
    always_ff @(posedge clk)
        rdata <= macro_rdata;

endmodule
