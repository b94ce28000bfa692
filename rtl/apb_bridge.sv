module apb_bridge (
    // apb, pclk
    input  logic        pclk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        apb_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        core_run_apb,
    input  logic [11:0] paddr,
    input  logic        psel,
    // every response comes after the setup phase, so penable is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // register file, clk_core
    input  logic        clk_core,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        apb_run_core,
    output logic        req_valid,
    output logic        req_write,
    output logic [11:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        resp_valid,
    input  logic [31:0] resp_rdata,
    input  logic        resp_err
);

    // pclk half
    logic        apb_clear_n;
    logic        apb_open;
    logic        ack_sync;
    logic        ack_seen;
    logic        req_toggle;
    logic        waiting;
    logic        start;
    logic        refuse;
    logic [11:0] held_addr;
    logic [31:0] held_wdata;
    logic        held_write;

    // core half
    logic        core_clear_n;
    logic        req_sync;
    logic        req_seen;
    logic        ack_toggle;
    logic        busy;
    logic        core_open;
    logic [31:0] held_rdata;
    logic        held_err;

    // each side's own reset, seen again two edges later
    sync_cell u_sync_apb_clear (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (apb_rst_n),
        .q     (apb_clear_n)
    );

    sync_cell u_sync_core_clear (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_clear_n)
    );

    // toggle synchronizers
    sync_cell u_sync_ack (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    sync_cell u_sync_req (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    // apb slave
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            apb_open <= 1'b0;
        else
            apb_open <= apb_clear_n;
    end

    assign start  = apb_open && psel && !waiting && !pready && core_run_apb;
    assign refuse = apb_open && psel && !waiting && !pready && !core_run_apb;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            waiting  <= 1'b0;
            ack_seen <= 1'b0;
            pready   <= 1'b0;
            pslverr  <= 1'b0;
            prdata   <= '0;
        end else if (pready) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= '0;
        end else if (refuse || (waiting && !core_run_apb)) begin
            waiting  <= 1'b0;
            ack_seen <= 1'b0;
            pready   <= 1'b1;
            pslverr  <= 1'b1;
        end else if (!core_run_apb) begin
            ack_seen <= 1'b0;
        end else if (start) begin
            waiting <= 1'b1;
        end else if (waiting && ack_sync != ack_seen) begin
            waiting  <= 1'b0;
            ack_seen <= ack_sync;
            pready   <= 1'b1;
            pslverr  <= held_err;
            prdata   <= held_rdata;
        end
    end

    // held request, no reset
    always_ff @(posedge pclk) begin
        if (start) begin
            held_addr  <= paddr;
            held_wdata <= pwdata;
            held_write <= pwrite;
        end
    end

    // The request toggle holds for the first two edges of this side's reset
    // and is cleared from the third, by which time the core has stopped
    // taking requests.
    always_ff @(posedge pclk) begin
        if (!apb_clear_n || !core_run_apb)
            req_toggle <= 1'b0;
        else if (start)
            req_toggle <= !req_toggle;
    end

    // core side
    assign core_open = apb_run_core && core_clear_n;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            req_seen  <= 1'b0;
            req_valid <= 1'b0;
            busy      <= 1'b0;
        end else begin
            req_valid <= 1'b0;
            if (resp_valid)
                busy <= 1'b0;
            if (!core_open) begin
                req_seen <= 1'b0;
            end else if (!busy && req_sync != req_seen) begin
                req_seen  <= req_sync;
                req_valid <= 1'b1;
                busy      <= 1'b1;
            end
        end
    end

    // copies of the held request, no reset
    always_ff @(posedge clk_core) begin
        if (core_open && !busy && req_sync != req_seen) begin
            req_addr  <= held_addr;
            req_wdata <= held_wdata;
            req_write <= held_write;
        end
    end

    // held response, no reset
    always_ff @(posedge clk_core) begin
        if (resp_valid) begin
            held_rdata <= resp_rdata;
            held_err   <= resp_err;
        end
    end

    // The acknowledge toggle holds for the first two edges of the core reset.
    // pclk then sees the reset no later than the cleared toggle, and the
    // refusal wins over the acknowledge.
    always_ff @(posedge clk_core) begin
        if (!core_open)
            ack_toggle <= 1'b0;
        else if (resp_valid)
            ack_toggle <= !ack_toggle;
    end

endmodule
