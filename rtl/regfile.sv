module regfile #(
    parameter int NUM_FINGERS = 6
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // requests from the apb bridge
    input  logic                        req_valid,
    input  logic                        req_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]                 req_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]                 req_wdata,
    output logic                        resp_valid,
    output logic [31:0]                 resp_rdata,
    output logic                        resp_err,

    // frame timing
    input  logic                        frame_run,
    input  logic                        clearing,
    input  logic [14:0]                 chip_count,
    input  logic                        apply_next,

    // events
    input  logic                        evt_bad_tag,
    input  logic                        evt_missed_chip,
    input  logic                        evt_slip,
    input  logic                        overflow_event,

    // status
    input  logic [NUM_FINGERS-1:0]      finger_active,
    input  logic [NUM_FINGERS-1:0]      finger_included,
    input  logic [NUM_FINGERS-1:0][9:0] finger_delay,
    input  logic [NUM_FINGERS-1:0][3:0] finger_miss_count,
    input  logic [9:0]                  saved_valid,

    // applied configuration
    output logic                        cfg_search_en,
    output logic                        cfg_nlms_en,
    output logic                        cfg_track_en,
    output logic [8:0]                  cfg_w0,
    output logic [2:0][8:0]             cfg_pn_offset,
    output logic [3:0]                  cfg_dwell,
    output logic [31:0]                 cfg_thresh_low,
    output logic [31:0]                 cfg_thresh_high,
    output logic [5:0]                  cfg_spacing,
    output logic [3:0]                  cfg_drop_count,
    output logic [3:0]                  cfg_mu_shift,
    output logic [7:0]                  cfg_pilot_amp,
    output logic [15:0]                 cfg_track_thresh,
    output logic [3:0]                  cfg_scale,
    output logic [9:0]                  slew_next,
    output logic                        pn_change_next,
    output logic                        w0_change_next
);

    localparam logic [31:0] BLOCK_ID = 32'h5241_4B45;

    typedef enum logic [9:0] {
        REG_ID           = 10'h000,
        REG_CONFIG       = 10'h001,
        REG_CTRL         = 10'h002,
        REG_STATUS       = 10'h003,
        REG_CHIP_COUNT   = 10'h004,
        REG_W0           = 10'h005,
        REG_PN_OFFSET0   = 10'h006,
        REG_PN_OFFSET1   = 10'h007,
        REG_PN_OFFSET2   = 10'h008,
        REG_SLEW         = 10'h009,
        REG_DWELL        = 10'h00A,
        REG_THRESH_LOW   = 10'h00B,
        REG_THRESH_HIGH  = 10'h00C,
        REG_SPACING      = 10'h00D,
        REG_DROP_COUNT   = 10'h00E,
        REG_MU_SHIFT     = 10'h00F,
        REG_PILOT_AMP    = 10'h010,
        REG_TRACK_THRESH = 10'h011,
        REG_SCALE        = 10'h012,
        REG_BAD_TAG      = 10'h014,
        REG_MISSED_CHIP  = 10'h015,
        REG_SLIP         = 10'h016,
        REG_OVERFLOW     = 10'h017,
        REG_SAVED_VALID  = 10'h018
    } reg_index_t;

    // written copies
    logic [2:0]       ctrl;
    logic [8:0]       w0;
    logic [2:0][8:0]  pn_offset;
    logic [9:0]       slew;
    logic [3:0]       dwell;
    logic [31:0]      thresh_low;
    logic [31:0]      thresh_high;
    logic [5:0]       spacing;
    logic [3:0]       drop_count;
    logic [3:0]       mu_shift;
    logic [7:0]       pilot_amp;
    logic [15:0]      track_thresh;
    logic [3:0]       scale;

    // counters
    logic [15:0]      bad_tag_count;
    logic [15:0]      missed_chip_count;
    logic [15:0]      slip_count;
    logic [15:0]      overflow_count;

    // decode
    logic [9:0]  index;
    logic        is_finger;
    logic [2:0]  finger_index;
    logic        mapped;
    logic        writable;
    logic        value_ok;
    logic        error;
    logic        write;

    assign index        = req_addr[11:2];
    assign is_finger    = index[9:3] == 7'h04;
    assign finger_index = index[2:0];

    always_comb begin
        mapped   = 1'b1;
        writable = 1'b1;
        value_ok = 1'b1;
        case (index)
            REG_ID,
            REG_CONFIG,
            REG_STATUS,
            REG_CHIP_COUNT,
            REG_SAVED_VALID: writable = 1'b0;
            REG_CTRL,
            REG_PN_OFFSET0,
            REG_PN_OFFSET1,
            REG_PN_OFFSET2,
            REG_SLEW,
            REG_THRESH_LOW,
            REG_THRESH_HIGH,
            REG_MU_SHIFT,
            REG_PILOT_AMP,
            REG_TRACK_THRESH,
            REG_SCALE,
            REG_BAD_TAG,
            REG_MISSED_CHIP,
            REG_SLIP,
            REG_OVERFLOW: ;
            REG_W0:         value_ok = req_wdata[8:0] <= 9'd383;
            REG_DWELL:      value_ok = (req_wdata[3:0] >= 4'd1) && (req_wdata[3:0] <= 4'd8);
            REG_SPACING:    value_ok = req_wdata[5:0] != 6'd0;
            REG_DROP_COUNT: value_ok = req_wdata[3:0] != 4'd0;
            default: begin
                mapped   = is_finger;
                writable = 1'b0;
            end
        endcase
    end

    assign error = !mapped || (req_write && !(writable && value_ok));
    assign write = req_valid && req_write && !error;

    // finger status
    logic [7:0]  active_mask;
    logic [7:0]  included_mask;
    logic [31:0] finger_status;

    always_comb begin
        active_mask   = '0;
        included_mask = '0;
        finger_status = '0;
        for (int f = 0; f < NUM_FINGERS; f++) begin
            active_mask[f]   = finger_active[f];
            included_mask[f] = finger_included[f];
            if (finger_index == 3'(f))
                finger_status = {finger_active[f], finger_included[f], 10'd0, finger_miss_count[f], 6'd0, finger_delay[f]};
        end
    end

    // read data
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (index)
            REG_ID:           read_value = BLOCK_ID;
            REG_CONFIG:       read_value = 32'(NUM_FINGERS);
            REG_CTRL:         read_value = {29'd0, ctrl};
            REG_STATUS:       read_value = {8'd0, included_mask, active_mask, 6'd0, clearing, frame_run};
            REG_CHIP_COUNT:   read_value = {17'd0, chip_count};
            REG_W0:           read_value = {23'd0, w0};
            REG_PN_OFFSET0:   read_value = {23'd0, pn_offset[0]};
            REG_PN_OFFSET1:   read_value = {23'd0, pn_offset[1]};
            REG_PN_OFFSET2:   read_value = {23'd0, pn_offset[2]};
            REG_SLEW:         read_value = {22'd0, slew};
            REG_DWELL:        read_value = {28'd0, dwell};
            REG_THRESH_LOW:   read_value = thresh_low;
            REG_THRESH_HIGH:  read_value = thresh_high;
            REG_SPACING:      read_value = {26'd0, spacing};
            REG_DROP_COUNT:   read_value = {28'd0, drop_count};
            REG_MU_SHIFT:     read_value = {28'd0, mu_shift};
            REG_PILOT_AMP:    read_value = {24'd0, pilot_amp};
            REG_TRACK_THRESH: read_value = {16'd0, track_thresh};
            REG_SCALE:        read_value = {28'd0, scale};
            REG_BAD_TAG:      read_value = {16'd0, bad_tag_count};
            REG_MISSED_CHIP:  read_value = {16'd0, missed_chip_count};
            REG_SLIP:         read_value = {16'd0, slip_count};
            REG_OVERFLOW:     read_value = {16'd0, overflow_count};
            REG_SAVED_VALID:  read_value = {22'd0, saved_valid};
            default:          read_value = finger_status;
        endcase
        if (error)
            read_value = '0;
    end

    // response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_valid <= 1'b0;
            resp_err   <= 1'b0;
            resp_rdata <= '0;
        end else begin
            resp_valid <= req_valid;
            if (req_valid) begin
                resp_err   <= error;
                resp_rdata <= req_write ? 32'd0 : read_value;
            end
        end
    end

    // register writes
    logic write_ctrl;
    logic write_w0;
    logic write_slew;
    logic [2:0] write_pn_offset;

    assign write_ctrl = write && index == REG_CTRL;
    assign write_w0   = write && index == REG_W0;
    assign write_slew = write && index == REG_SLEW;

    always_comb begin
        for (int k = 0; k < 3; k++)
            write_pn_offset[k] = write && index == 10'(REG_PN_OFFSET0 + k);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl         <= 3'h7;
            w0           <= '0;
            pn_offset    <= '0;
            slew         <= '0;
            dwell        <= 4'd2;
            thresh_low   <= 32'h0001_0000;
            thresh_high  <= 32'h0004_0000;
            spacing      <= 6'd4;
            drop_count   <= 4'd2;
            mu_shift     <= 4'd4;
            pilot_amp    <= 8'd64;
            track_thresh <= 16'd256;
            scale        <= 4'd4;
        end else begin
            if (write_ctrl)
                ctrl <= req_wdata[2:0];
            if (write_w0)
                w0 <= req_wdata[8:0];
            for (int k = 0; k < 3; k++)
                if (write_pn_offset[k])
                    pn_offset[k] <= req_wdata[8:0];

            // a slew written at the apply edge waits for the next apply frame
            if (write_slew)
                slew <= req_wdata[9:0];
            else if (apply_next)
                slew <= '0;

            if (write && index == REG_DWELL)
                dwell <= req_wdata[3:0];
            if (write && index == REG_THRESH_LOW)
                thresh_low <= req_wdata;
            if (write && index == REG_THRESH_HIGH)
                thresh_high <= req_wdata;
            if (write && index == REG_SPACING)
                spacing <= req_wdata[5:0];
            if (write && index == REG_DROP_COUNT)
                drop_count <= req_wdata[3:0];
            if (write && index == REG_MU_SHIFT)
                mu_shift <= req_wdata[3:0];
            if (write && index == REG_PILOT_AMP)
                pilot_amp <= req_wdata[7:0];
            if (write && index == REG_TRACK_THRESH)
                track_thresh <= req_wdata[15:0];
            if (write && index == REG_SCALE)
                scale <= req_wdata[3:0];
        end
    end

    assign slew_next = slew;

    // applied copies
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {cfg_track_en, cfg_nlms_en, cfg_search_en} <= 3'h7;
            cfg_w0           <= '0;
            cfg_pn_offset    <= '0;
            cfg_dwell        <= 4'd2;
            cfg_thresh_low   <= 32'h0001_0000;
            cfg_thresh_high  <= 32'h0004_0000;
            cfg_spacing      <= 6'd4;
            cfg_drop_count   <= 4'd2;
            cfg_mu_shift     <= 4'd4;
            cfg_pilot_amp    <= 8'd64;
            cfg_track_thresh <= 16'd256;
            cfg_scale        <= 4'd4;
        end else if (apply_next) begin
            {cfg_track_en, cfg_nlms_en, cfg_search_en} <= ctrl;
            cfg_w0           <= w0;
            cfg_pn_offset    <= pn_offset;
            cfg_dwell        <= dwell;
            cfg_thresh_low   <= thresh_low;
            cfg_thresh_high  <= thresh_high;
            cfg_spacing      <= spacing;
            cfg_drop_count   <= drop_count;
            cfg_mu_shift     <= mu_shift;
            cfg_pilot_amp    <= pilot_amp;
            cfg_track_thresh <= track_thresh;
            cfg_scale        <= scale;
        end
    end

    // pending changes, kept equal to a compare of the written and applied copies
    logic [2:0][8:0] pn_offset_next;
    logic [2:0][8:0] cfg_pn_offset_next;
    logic [8:0]      w0_next;
    logic [8:0]      cfg_w0_next;

    always_comb begin
        for (int k = 0; k < 3; k++)
            pn_offset_next[k] = write_pn_offset[k] ? req_wdata[8:0] : pn_offset[k];
        w0_next = write_w0 ? req_wdata[8:0] : w0;
        cfg_pn_offset_next = apply_next ? pn_offset : cfg_pn_offset;
        cfg_w0_next = apply_next ? w0 : cfg_w0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pn_change_next <= 1'b0;
            w0_change_next <= 1'b0;
        end else begin
            pn_change_next <= pn_offset_next != cfg_pn_offset_next;
            w0_change_next <= w0_next != cfg_w0_next;
        end
    end

    // event counters
    function automatic logic [15:0] count_step(input logic [15:0] count, input logic clear, input logic event_pulse);
        if (clear)
            return {15'd0, event_pulse};
        else if (event_pulse && count != 16'hFFFF)
            return count + 16'd1;
        else
            return count;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_tag_count     <= '0;
            missed_chip_count <= '0;
            slip_count        <= '0;
            overflow_count    <= '0;
        end else begin
            bad_tag_count     <= count_step(bad_tag_count, write && index == REG_BAD_TAG, evt_bad_tag);
            missed_chip_count <= count_step(missed_chip_count, write && index == REG_MISSED_CHIP, evt_missed_chip);
            slip_count        <= count_step(slip_count, write && index == REG_SLIP, evt_slip);
            overflow_count    <= count_step(overflow_count, write && index == REG_OVERFLOW, overflow_event);
        end
    end

endmodule
