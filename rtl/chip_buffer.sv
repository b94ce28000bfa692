module chip_buffer #(
    parameter int STREAM      = 0,
    parameter int NUM_FINGERS = 6
) (
    input  logic                       clk,
    input  logic                       rst_n,

    // frame timing
    input  logic                       frame_run,
    input  logic [6:0]                 slot,
    input  logic [8:0]                 wr_addr,
    input  logic                       clearing,
    input  logic [8:0]                 clear_addr,
    input  logic [31:0]                chip_word,

    // finger f at [9*f +: 9]
    input  logic [NUM_FINGERS*9-1:0]   fing_addr_a,
    input  logic [NUM_FINGERS*9-1:0]   fing_addr_b,

    input  logic                       srch_rd_en,
    input  logic [2:0]                 srch_rd_stream,
    input  logic [8:0]                 srch_rd_addr,

    output logic [31:0]                rd_data
);

    localparam logic [6:0] LAST_FINGER_SLOT = 7'(2 * NUM_FINGERS);

    // slot decodes for the reads, registered one slot ahead
    logic [6:0] next_slot;
    logic       finger_slot;
    logic       finger_word_a;
    logic [2:0] finger;
    logic       search_window;

    assign next_slot = slot == 7'd83 ? 7'd0 : slot + 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finger_slot   <= 1'b0;
            finger_word_a <= 1'b0;
            finger        <= '0;
            search_window <= 1'b0;
        end else begin
            finger_slot   <= next_slot >= 7'd1 && next_slot <= LAST_FINGER_SLOT;
            finger_word_a <= next_slot[0];
            finger        <= 3'((next_slot - 7'd1) >> 1);
            search_window <= next_slot > LAST_FINGER_SLOT;
        end
    end

    // port schedule
    logic       next_en;
    logic       next_we;
    logic [8:0] next_addr;

    always_comb begin
        next_en   = 1'b0;
        next_we   = 1'b0;
        next_addr = srch_rd_addr;
        if (clearing) begin
            next_en   = 1'b1;
            next_we   = 1'b1;
            next_addr = clear_addr;
        end else if (frame_run && slot == 7'd0) begin
            next_en   = 1'b1;
            next_we   = 1'b1;
            next_addr = wr_addr;
        end else if (frame_run && finger_slot) begin
            next_en   = 1'b1;
            for (int f = 0; f < NUM_FINGERS; f++)
                if (finger == 3'(f))
                    next_addr = finger_word_a ? fing_addr_a[9*f +: 9] : fing_addr_b[9*f +: 9];
        end else if (frame_run && search_window && srch_rd_en && srch_rd_stream == 3'(STREAM)) begin
            next_en   = 1'b1;
        end
    end

    // ram inputs
    logic        ram_en;
    logic        ram_we;
    logic [8:0]  ram_addr;
    logic [31:0] ram_wdata;
    logic [31:0] ram_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_en    <= 1'b0;
            ram_we    <= 1'b0;
            ram_addr  <= '0;
            ram_wdata <= '0;
        end else begin
            ram_en    <= next_en;
            ram_we    <= next_we;
            ram_addr  <= next_addr;
            ram_wdata <= clearing ? 32'd0 : chip_word;
        end
    end

    chipbuf_ram u_ram (
        .clk   (clk),
        .en    (ram_en),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

    // read data two cycles after the ram sees the address
    logic [2:1] read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= '0;
            rd_data      <= '0;
        end else begin
            read_pending <= {read_pending[1], ram_en && !ram_we};
            if (read_pending[2])
                rd_data <= ram_rdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            search_outside_its_slots: assert (!(srch_rd_en && frame_run && slot <= LAST_FINGER_SLOT));
        end
    end

endmodule
