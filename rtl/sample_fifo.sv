module sample_fifo (
    // write side
    input  logic        wr_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        wr_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        wr_valid,
    input  logic [19:0] wr_data,

    // read side
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_clear,
    input  logic        rd_en,
    output logic        rd_empty,
    output logic [19:0] rd_data
);

    logic [19:0] mem [16];

    logic [4:0] wr_bin;
    logic [4:0] wr_gray;
    logic [4:0] rd_bin;
    logic [4:0] rd_gray;
    logic [4:0] rd_gray_sync;
    logic [4:0] wr_gray_sync;
    logic       wr_clear_n;
    logic       wr_clear;
    logic       wr_full;
    logic       wr_open;
    logic       in_valid;
    logic [19:0] in_data;
    logic       write;
    logic       read;
    logic [4:0] wr_bin_next;
    logic [4:0] rd_bin_next;

    // write side reset, seen again two edges later
    sync_cell u_sync_wr_clear (
        .clk   (wr_clk),
        .rst_n (1'b1),
        .d     (wr_rst_n),
        .q     (wr_clear_n)
    );

    // pointer synchronizers
    for (genvar b = 0; b < 5; b++) begin : g_sync
        sync_cell u_sync_rd (
            .clk   (wr_clk),
            .rst_n (1'b1),
            .d     (rd_gray[b]),
            .q     (rd_gray_sync[b])
        );

        sync_cell u_sync_wr (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[b]),
            .q     (wr_gray_sync[b])
        );
    end

    // Samples are registered at the port and written one edge later, with the
    // reset taken through a register beside them, so that a reset falling next
    // to an edge cannot split a word or its pointer, and a sample on any edge
    // after the fall is still dropped.
    always_ff @(posedge wr_clk) begin
        in_valid <= wr_valid;
        in_data  <= wr_data;
        wr_open  <= wr_rst_n;
    end

    // write side
    assign wr_full = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
    assign write = in_valid && !wr_full && wr_open;
    assign wr_bin_next = wr_bin + 5'd1;

    // The write pointer has no asynchronous reset. It holds for the first two
    // edges of a write-side reset, by which time the read side has stopped
    // reading, and is cleared from the third edge until the reset ends.
    assign wr_clear = !wr_rst_n && !wr_clear_n;

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (write) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (write)
            mem[wr_bin[3:0]] <= in_data;
    end

    // read side
    assign rd_empty = rd_gray == wr_gray_sync;
    assign read = rd_en && !rd_empty;
    assign rd_bin_next = rd_bin + 5'd1;
    assign rd_data = mem[rd_bin[3:0]];

    // The read pointer is not reset with the read side. It steps through the
    // Gray sequence until the FIFO is empty, and is cleared only while the
    // write side is held in reset.
    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else if (read) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

endmodule
