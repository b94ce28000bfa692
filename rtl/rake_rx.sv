module rake_rx #(
    parameter int NUM_FINGERS = 6
) (
    // core clock and reset
    input  logic        clk_core,
    input  logic        rst_core_n,

    // samples
    input  logic        clk_fe,
    input  logic        rst_fe_n,
    input  logic        samp_valid,
    input  logic [19:0] samp_data,

    // soft symbols
    output logic        sym_valid,
    output logic [39:0] sym_data,
    input  logic        sym_ready,

    // apb
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

endmodule
