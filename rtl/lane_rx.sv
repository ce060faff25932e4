// ----------------------------------------------------------------
// lane_rx.sv: one 8b/10b lane, sync, ILAS and buffer write
// ----------------------------------------------------------------

module lane_rx (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic [19:0] data,
    output logic [4:0]  wr_gray,
    output logic        active,
    output logic [16:0] rd_word,
    input  logic [3:0]  rd_addr,
    input  logic [4:0]  rd_gray,
    output logic [15:0] error_gray,
    output logic        overflow_toggle
);

    typedef enum logic [1:0] {
        SEARCH = 2'd0,
        CGS    = 2'd1,
        ILAS   = 2'd2,
        DATA   = 2'd3
    } state_t;

    typedef struct packed {
        state_t     state;
        logic [2:0] comma_count;
        logic [2:0] align_count;
    } track_t;

    localparam logic [7:0] OCTET_COMMA = 8'hBC;
    localparam logic [7:0] OCTET_START = 8'h1C;
    localparam logic [7:0] OCTET_ALIGN = 8'h7C;
    localparam logic [7:0] OCTET_FRAME = 8'hFC;

    function automatic logic [4:0] to_gray5(input logic [4:0] value);
        to_gray5 = value ^ (value >> 1);
    endfunction

    function automatic logic [15:0] to_gray16(input logic [15:0] value);
        to_gray16 = value ^ (value >> 1);
    endfunction

    // One character of code-group sync and ILAS tracking
    function automatic track_t advance(input track_t track, input logic comma, input logic start,
                                       input logic align);
        advance = track;
        case (track.state)
            CGS: begin
                if (comma) begin
                    advance.comma_count = (track.comma_count == 3'd4) ? 3'd4 : track.comma_count + 3'd1;
                end else if (track.comma_count == 3'd4 && start) begin
                    advance.state = ILAS;
                    advance.align_count = 3'd0;
                end else begin
                    advance.comma_count = 3'd0;
                end
            end
            ILAS: begin
                if (align) begin
                    advance.align_count = track.align_count + 3'd1;
                    if (track.align_count == 3'd3) begin
                        advance.state = DATA;
                    end
                end
            end
            default: begin
            end
        endcase
    endfunction

    logic        rst_n;
    logic [1:0]  clear_sync_q;
    logic        send_clear;

    logic [19:0] word;
    logic        lock;
    logic        lock_disparity;
    logic        realign;
    logic        skip_flip;

    logic        disparity;
    logic        disparity_start;
    logic        disparity_middle;
    logic        disparity_end;
    logic [7:0]  octet_early;
    logic [7:0]  octet_late;
    logic        control_early;
    logic        control_late;
    logic        code_error_early;
    logic        code_error_late;
    logic        disparity_error_early;
    logic        disparity_error_late;
    logic        error_early;
    logic        error_late;

    logic        comma_early;
    logic        comma_late;
    logic        start_early;
    logic        start_late;
    logic        align_early;
    logic        align_late;
    logic        replace_early;
    logic        replace_late;

    state_t      state;
    logic [2:0]  comma_count;
    logic [2:0]  align_count;
    logic [1:0]  error_run;
    logic        processing;
    track_t      track_start;
    track_t      track_middle;
    track_t      track_end;
    track_t      track_next;
    logic        error_word;
    logic        restart;
    logic        lost;
    logic        write_word;
    logic        active_next;

    logic [7:0]  last_octet;
    logic [7:0]  delivered_early;
    logic [7:0]  delivered_late;
    logic        octet_clk;

    logic [3:0]  wr_bin;
    logic [4:0]  wr_next;
    logic [4:0]  rd_gray_synced;
    logic        full;
    logic        store;
    logic [16:0] store_word;
    logic [16:0] slot_values [16];

    logic [1:0]  error_add;
    logic [16:0] error_sum;
    logic [15:0] error_total;
    logic [15:0] error_step;
    logic        error_advance;
    logic        total_clk;
    logic        step_clk;

    // Resets
    // The buffer pointer, error count and overflow toggle cross to the core. They
    // are not reset at once but cleared two cycles after either reset asserts, so
    // that the core has masked them before they change.
    reset_sync lane_reset (
        .clk       (lane_clk),
        .rst_n_in  (lane_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    sync_2ff #(.WIDTH(2)) clear_sync (
        .clk   (lane_clk),
        .rst_n (1'b1),
        .d     ({lane_rst_n, core_rst_n}),
        .q     (clear_sync_q)
    );

    assign send_clear = ~&clear_sync_q;

    // Word alignment
    comma_align align (
        .clk            (lane_clk),
        .rst_n          (rst_n),
        .data           (data),
        .search         ((state == SEARCH) && !lock),
        .realign        (realign),
        .word           (word),
        .lock           (lock),
        .lock_disparity (lock_disparity),
        .skip_flip      (skip_flip)
    );

    // Character decode
    assign disparity_start = (state == SEARCH) ? lock_disparity : disparity;

    dec8b10b decode_early (
        .code            (word[19:10]),
        .disparity_in    (disparity_start),
        .octet           (octet_early),
        .control         (control_early),
        .code_error      (code_error_early),
        .disparity_error (disparity_error_early),
        .disparity_out   (disparity_middle)
    );

    dec8b10b decode_late (
        .code            (word[9:0]),
        .disparity_in    (disparity_middle),
        .octet           (octet_late),
        .control         (control_late),
        .code_error      (code_error_late),
        .disparity_error (disparity_error_late),
        .disparity_out   (disparity_end)
    );

    // A character skipped by a realignment still moves the running disparity
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            disparity <= 1'b0;
        end else begin
            disparity <= disparity_end ^ skip_flip;
        end
    end

    // Character classes
    assign error_early = code_error_early || disparity_error_early;
    assign error_late  = code_error_late || disparity_error_late;

    assign comma_early = control_early && !error_early && (octet_early == OCTET_COMMA);
    assign comma_late  = control_late && !error_late && (octet_late == OCTET_COMMA);
    assign start_early = control_early && !error_early && (octet_early == OCTET_START);
    assign start_late  = control_late && !error_late && (octet_late == OCTET_START);
    assign align_early = control_early && !error_early && (octet_early == OCTET_ALIGN);
    assign align_late  = control_late && !error_late && (octet_late == OCTET_ALIGN);

    assign replace_early = control_early && !error_early
                        && ((octet_early == OCTET_FRAME) || (octet_early == OCTET_ALIGN));
    assign replace_late  = control_late && !error_late
                        && ((octet_late == OCTET_FRAME) || (octet_late == OCTET_ALIGN));

    // Lane state
    // In SEARCH only the word that holds the comma just found is tracked, as the
    // first word of code-group sync.
    assign processing = (state != SEARCH) || lock;

    assign track_start.state       = (state == SEARCH) ? CGS : state;
    assign track_start.comma_count = (state == SEARCH) ? 3'd0 : comma_count;
    assign track_start.align_count = align_count;

    assign track_middle = advance(track_start, comma_early, start_early, align_early);
    assign track_end    = advance(track_middle, comma_late, start_late, align_late);

    assign error_word = error_early || error_late;
    assign restart    = ((state == ILAS) || (state == DATA)) && comma_early && comma_late;
    assign lost       = error_word && (error_run == 2'd3);
    assign realign    = processing && !lost && !restart
                     && (track_middle.state == CGS) && (track_end.state == ILAS);

    always_comb begin
        if (!processing) begin
            track_next = track_start;
            track_next.state = state;
        end else if (lost) begin
            track_next.state       = SEARCH;
            track_next.comma_count = 3'd0;
            track_next.align_count = 3'd0;
        end else if (restart) begin
            track_next.state       = CGS;
            track_next.comma_count = 3'd2;
            track_next.align_count = 3'd0;
        end else begin
            track_next = track_end;
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= SEARCH;
            comma_count <= '0;
            align_count <= '0;
            error_run   <= '0;
        end else begin
            state       <= track_next.state;
            comma_count <= track_next.comma_count;
            align_count <= track_next.align_count;
            if (!processing || !error_word) begin
                error_run <= '0;
            end else if (!lost) begin
                error_run <= error_run + 2'd1;
            end else begin
                error_run <= '0;
            end
        end
    end

    // Buffer writes
    // Active rises one word ahead of the first write, so that the core never sees
    // a new word before it sees the lane active.
    assign write_word = ((state == DATA) || ((state == ILAS) && (align_count != 3'd0)))
                     && !lost && !restart;

    assign active_next = (track_next.state == DATA)
                      || ((track_next.state == ILAS) && (track_next.align_count != 3'd0));

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= active_next;
        end
    end

    // Character replacement
    assign delivered_early = ((state == DATA) && replace_early) ? last_octet : octet_early;
    assign delivered_late  = ((state == DATA) && replace_late) ? delivered_early : octet_late;

    // The gate opens while the reset is asserted, so that a reset held low from
    // power-up still clears the last octet.
    clock_gate octet_gate (
        .clk         (lane_clk),
        .enable      (write_word || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (octet_clk)
    );

    always_ff @(posedge octet_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_octet <= '0;
        end else begin
            last_octet <= delivered_late;
        end
    end

    // Elastic buffer write side
    sync_2ff #(.WIDTH(5)) rd_gray_sync (
        .clk   (lane_clk),
        .rst_n (rst_n),
        .d     (rd_gray),
        .q     (rd_gray_synced)
    );

    assign full       = (wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]});
    assign store      = write_word && !full && !send_clear;
    assign store_word = {(state == DATA), delivered_early, delivered_late};

    // The top binary bit equals the top Gray bit, so only the Gray register keeps
    // it and every flip-flop that launches the crossing is named wr_gray.
    assign wr_next = {wr_gray[4], wr_bin} + 5'd1;

    always_ff @(posedge lane_clk) begin
        if (send_clear) begin
            wr_bin          <= '0;
            wr_gray         <= '0;
            overflow_toggle <= 1'b0;
        end else begin
            if (store) begin
                wr_bin  <= wr_next[3:0];
                wr_gray <= to_gray5(wr_next);
            end
            if (write_word && full) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    for (genvar slot = 0; slot < 16; slot++) begin : storage
        logic        slot_clk;
        logic [16:0] value;

        clock_gate gate (
            .clk         (lane_clk),
            .enable      (store && (wr_bin == 4'(slot))),
            .test_enable (test_mode),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            value <= store_word;
        end

        assign slot_values[slot] = value;
    end

    assign rd_word = slot_values[rd_addr];

    // Error count
    // The Gray count crosses to the core, so it steps by one per cycle toward the
    // binary total even when both characters of a word are in error. The errors of
    // a word are counted in the cycle after it, and the Gray count has a binary
    // copy, so that neither the decoders nor a Gray conversion lie in front of an
    // adder.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_add <= '0;
        end else begin
            error_add <= (state == SEARCH || send_clear) ? 2'd0 : {1'b0, error_early} + {1'b0, error_late};
        end
    end

    assign error_sum     = {1'b0, error_total} + {15'd0, error_add};
    assign error_advance = (error_step != error_total);

    clock_gate total_gate (
        .clk         (lane_clk),
        .enable      (send_clear || (error_add != 2'd0)),
        .test_enable (test_mode),
        .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk) begin
        if (send_clear) begin
            error_total <= '0;
        end else if (error_sum[16]) begin
            error_total <= 16'hFFFF;
        end else begin
            error_total <= error_sum[15:0];
        end
    end

    clock_gate step_gate (
        .clk         (lane_clk),
        .enable      (send_clear || error_advance),
        .test_enable (test_mode),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (send_clear) begin
            error_step <= '0;
            error_gray <= '0;
        end else begin
            error_step <= error_step + 16'd1;
            error_gray <= to_gray16(error_step + 16'd1);
        end
    end

endmodule
