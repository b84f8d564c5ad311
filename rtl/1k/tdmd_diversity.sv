// Diversity buffer of one datapath, serving its two ensembles.
// Early symbols store their saturated overlay LLR in a circular buffer of one
// SRAM per ensemble, packed eight to a word, and late symbols add the partner
// LLR at the read index to their own. Every late symbol is processed after the
// early symbol of its rotation, so a late symbol of the lower slot waits in a
// register until that early symbol has come. Each ensemble's buffer is one
// 1024x32 SRAM: index i sits in word i[12:3], nibble i[2:0].

module tdmd_diversity #(
    parameter int INDEX_BITS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic                  dm_valid,
    input  logic [1:0]            dm_slot,
    input  logic                  dm_frame,
    input  logic [4:0]            dm_overlay,
    input  logic [1:0]            early_b,
    input  logic [1:0]            clear_align_drop,
    input  logic [1:0]            clear_no_record,
    output logic [1:0]            aligned,
    output logic [1:0]            align_drop,
    output logic [1:0]            no_record,
    input  logic [INDEX_BITS-1:0] word_index,
    output logic                  word_late,
    output logic                  done_valid,
    output logic [INDEX_BITS-1:0] done_index,
    output logic [4:0]            done_overlay,
    output logic                  done_combined,
    output logic [1:0]            sram_enable,
    output logic [1:0]            sram_write,
    output logic [19:0]           sram_address,
    output logic [63:0]           sram_write_data,
    input  logic [63:0]           sram_read_data
);

    localparam logic [12:0] LAST_AGE = 13'd8191;

    function automatic logic [3:0] saturate_7(input logic [4:0] value);
        if ($signed(value) > 5'sd7) begin
            return 4'd7;
        end else if ($signed(value) < -5'sd7) begin
            return 4'b1001;
        end else begin
            return value[3:0];
        end
    endfunction

    // Roles
    // Roles come from the EARLY copy in the cycle a symbol arrives. A change
    // drops the alignment before any symbol of that cycle is processed.
    logic [1:0] early_q;
    logic [1:0] role_change;

    assign word_late = dm_slot[0] != early_b[dm_slot[1]];
    assign role_change = early_b ^ early_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_q <= 2'b00;
        end else begin
            early_q <= early_b;
        end
    end

    // Waiting late symbol
    // One register serves both ensembles, because the rotation brings the
    // early symbol of slot 1 before the late symbol of slot 2 can arrive. A
    // symbol left behind by a change of roles is sent alone and changes no
    // state, so when a late symbol of the other slot takes the pipeline in
    // that cycle it simply goes one cycle later.
    logic                  wait_valid_q;
    logic                  wait_orphan_q;
    logic                  wait_ensemble_q;
    logic                  wait_frame_q;
    logic [4:0]            wait_overlay_q;
    logic [INDEX_BITS-1:0] wait_index_q;
    logic                  wait_enter;
    logic [1:0]            wait_normal;
    logic [1:0]            wait_flush;
    logic [1:0]            late_now;
    logic                  flush_go;
    logic                  wait_leave;

    assign wait_enter = dm_valid & word_late & ~dm_slot[0];
    assign flush_go = |wait_flush & ~|late_now;
    assign wait_leave = |wait_normal | flush_go;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid_q <= 1'b0;
            wait_orphan_q <= 1'b0;
        end else begin
            wait_valid_q <= wait_enter | (wait_valid_q & ~wait_leave);
            wait_orphan_q <= ~wait_enter & |wait_flush & ~flush_go;
        end
    end

    logic wait_clk;

    tdmd_clock_gate u_wait_gate (
        .clk         (clk),
        .enable      (wait_enter),
        .test_enable (test_enable),
        .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
        wait_ensemble_q <= dm_slot[1] & wait_enter;
        wait_frame_q <= dm_frame & wait_enter;
        wait_overlay_q <= dm_overlay & {5{wait_enter}};
        wait_index_q <= word_index & {INDEX_BITS{wait_enter}};
    end

    // Ensembles
    logic [1:0]  late_combined;
    logic [1:0]  late_bypass;
    logic [3:0]  late_nibble [2];
    logic [12:0] late_partner [2];

    for (genvar e = 0; e < 2; e++) begin : g_ensemble
        logic        arrive;
        logic        early_go;
        logic        late_go;
        logic        early_last_q;
        logic        wait_here;
        logic        late_frame;
        logic [12:0] write_index_q;
        logic [12:0] read_index_q;
        logic        full_q;
        logic        aligned_q;
        logic        record_valid_q;
        logic [12:0] record_index_q;
        logic [12:0] record_age_q;
        logic [31:0] packing_q;
        logic [12:0] write_index_d;
        logic [12:0] read_index_d;
        logic        full_d;
        logic        aligned_d;
        logic        record_valid_d;
        logic [12:0] record_index_d;
        logic [12:0] record_age_d;

        assign arrive = dm_valid & (dm_slot[1] == 1'(e));
        assign early_go = arrive & ~word_late;
        assign late_now[e] = arrive & word_late & dm_slot[0];

        // A waiting symbol goes the cycle after its early symbol, which came
        // before any change of roles in this cycle, or alone when the roles
        // change first.
        assign wait_here = wait_valid_q & (wait_ensemble_q == 1'(e));
        assign wait_normal[e] = wait_here & early_last_q;
        assign wait_flush[e] = wait_here & ~early_last_q & (role_change[e] | wait_orphan_q);
        assign late_go = late_now[e] | wait_normal[e];
        assign late_frame = wait_normal[e] ? wait_frame_q : dm_frame;

        // Decisions
        // The count of stored LLRs not yet read is the write index minus the
        // read index, and full_q tells a count of 8,192 from one of 0.
        logic change_first;
        logic aligned_seen;
        logic record_seen;
        logic count_empty;
        logic record_matches;
        logic record_last;
        logic realign;
        logic missing;
        logic mismatch;
        logic overtake;
        logic combined;
        logic lap;
        logic drop;

        assign change_first = role_change[e] & ~wait_normal[e];
        assign aligned_seen = aligned_q & ~change_first;
        assign record_seen = record_valid_q & ~change_first;
        assign count_empty = (write_index_q == read_index_q) & ~full_q;
        assign record_matches = record_index_q == read_index_q;
        assign record_last = record_age_q == LAST_AGE;
        assign realign = late_go & late_frame & ~aligned_seen & record_seen;
        assign missing = late_go & late_frame & ~aligned_seen & ~record_seen;
        assign mismatch = late_go & late_frame & aligned_seen & ~(record_seen & record_matches);
        assign overtake = late_go & aligned_seen & ~mismatch & count_empty;
        assign combined = realign | (late_go & aligned_seen & ~mismatch & ~count_empty);
        assign lap = early_go & aligned_seen & full_q;
        assign drop = lap | mismatch | overtake | (role_change[e] & (aligned_q | realign));

        // Next state
        always_comb begin
            write_index_d = write_index_q;
            read_index_d = read_index_q;
            full_d = full_q;
            aligned_d = aligned_seen;
            record_valid_d = record_seen;
            record_index_d = record_index_q;
            record_age_d = record_age_q;
            if (early_go) begin
                write_index_d = write_index_q + 13'd1;
                aligned_d = aligned_seen & ~full_q;
                if (aligned_seen && !full_q) begin
                    full_d = write_index_d == read_index_q;
                end
                if (dm_frame) begin
                    record_valid_d = 1'b1;
                    record_index_d = write_index_q;
                    record_age_d = 13'd0;
                end else begin
                    record_valid_d = record_seen & ~record_last;
                    record_age_d = record_age_q + 13'd1;
                end
            end
            if (late_go) begin
                aligned_d = combined;
                record_valid_d = record_seen & ~late_frame;
            end
            if (realign) begin
                read_index_d = record_index_q + 13'd1;
            end else if (combined) begin
                read_index_d = read_index_q + 13'd1;
            end
            if (combined) begin
                full_d = 1'b0;
            end
            if (role_change[e] && wait_normal[e]) begin
                aligned_d = 1'b0;
                record_valid_d = 1'b0;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                early_last_q <= 1'b0;
                full_q <= 1'b0;
                aligned_q <= 1'b0;
                record_valid_q <= 1'b0;
            end else begin
                early_last_q <= early_go;
                full_q <= full_d;
                aligned_q <= aligned_d;
                record_valid_q <= record_valid_d;
            end
        end

        // Indexes
        // Each index takes the clock only with the symbols that can move it:
        // the write index and the record's age with an early symbol, the
        // record's index with an early frame start and the read index with a
        // late symbol. The gates also open during reset, so that the indexes
        // see a clock edge while rst_n is low even when simulation starts
        // without one.
        logic early_enable;
        logic record_enable;
        logic late_enable;
        logic write_clk;
        logic age_clk;
        logic record_clk;
        logic late_clk;

        assign early_enable = early_go | ~rst_n;
        assign record_enable = (early_go & dm_frame) | ~rst_n;
        assign late_enable = late_go | ~rst_n;

        tdmd_clock_gate u_write_gate (
            .clk         (clk),
            .enable      (early_enable),
            .test_enable (test_enable),
            .gated_clk   (write_clk)
        );

        tdmd_clock_gate u_age_gate (
            .clk         (clk),
            .enable      (early_enable),
            .test_enable (test_enable),
            .gated_clk   (age_clk)
        );

        tdmd_clock_gate u_record_gate (
            .clk         (clk),
            .enable      (record_enable),
            .test_enable (test_enable),
            .gated_clk   (record_clk)
        );

        tdmd_clock_gate u_late_gate (
            .clk         (clk),
            .enable      (late_enable),
            .test_enable (test_enable),
            .gated_clk   (late_clk)
        );

        always_ff @(posedge write_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_index_q <= 13'd0;
            end else begin
                write_index_q <= write_index_d;
            end
        end

        always_ff @(posedge age_clk or negedge rst_n) begin
            if (!rst_n) begin
                record_age_q <= 13'd0;
            end else begin
                record_age_q <= record_age_d;
            end
        end

        always_ff @(posedge record_clk or negedge rst_n) begin
            if (!rst_n) begin
                record_index_q <= 13'd0;
            end else begin
                record_index_q <= record_index_d;
            end
        end

        always_ff @(posedge late_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_index_q <= 13'd0;
            end else begin
                read_index_q <= read_index_d;
            end
        end

        // Sticky bits, a set wins over a clear
        logic align_drop_q;
        logic no_record_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                align_drop_q <= 1'b0;
                no_record_q <= 1'b0;
            end else begin
                align_drop_q <= drop | (align_drop_q & ~clear_align_drop[e]);
                no_record_q <= missing | (no_record_q & ~clear_no_record[e]);
            end
        end

        assign aligned[e] = aligned_q;
        assign align_drop[e] = align_drop_q;
        assign no_record[e] = no_record_q;

        // Packing register
        // Each nibble has its own clock gate, opened by the early symbol that
        // writes it, and the same select masks its data.
        for (genvar n = 0; n < 8; n++) begin : g_nibble
            logic nibble_write;
            logic nibble_clk;

            assign nibble_write = early_go & (write_index_q[2:0] == 3'(n));

            tdmd_clock_gate u_nibble_gate (
                .clk         (clk),
                .enable      (nibble_write),
                .test_enable (test_enable),
                .gated_clk   (nibble_clk)
            );

            always_ff @(posedge nibble_clk) begin
                packing_q[4*n +: 4] <= saturate_7(dm_overlay) & {4{nibble_write}};
            end
        end

        // Partner
        // The partner's nibble is taken from the packing register when its
        // word is still being packed, and from the SRAM otherwise.
        logic record_bypass;
        logic read_bypass;

        assign record_bypass = (record_index_q[12:3] == write_index_q[12:3]) & (record_index_q[2:0] < write_index_q[2:0]);
        assign read_bypass = (read_index_q[12:3] == write_index_q[12:3]) & (read_index_q[2:0] < write_index_q[2:0]);
        assign late_combined[e] = combined;
        assign late_partner[e] = realign ? record_index_q : read_index_q;
        assign late_bypass[e] = realign ? record_bypass : read_bypass;
        assign late_nibble[e] = realign ? packing_q[4*record_index_q[2:0] +: 4] : packing_q[4*read_index_q[2:0] +: 4];

        // SRAM requests
        // A full word is written the cycle after the early symbol that
        // completes it, and a late symbol is processed at least one cycle
        // after its partner and never in the same cycle as an early symbol of
        // its ensemble. A read therefore never meets a write on one SRAM and
        // always comes after the write of its word.
        logic       read_request;
        logic       write_request;
        logic [9:0] access_word;
        logic       enable_q;
        logic       write_q;
        logic [9:0] address_q;

        assign read_request = combined & ~late_bypass[e];
        assign write_request = early_go & (write_index_q[2:0] == 3'd7);
        assign access_word = write_request ? write_index_q[12:3] : late_partner[e][12:3];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                enable_q <= 1'b0;
                write_q <= 1'b0;
                address_q <= 10'd0;
            end else begin
                enable_q <= write_request | read_request;
                write_q <= write_request;
                address_q <= access_word;
            end
        end

        assign sram_enable[e] = enable_q;
        assign sram_write[e] = write_q;
        assign sram_address[10*e +: 10] = address_q;
        assign sram_write_data[32*e +: 32] = packing_q;

        // Properties
        // The reset, and a reset not yet known, only switch the properties off, so its synchronous use is waived.
        /* verilator lint_off SYNCASYNCNET */
        one_symbol_a_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(early_go && (late_go || wait_flush[e])));
        full_count_at_equal_indexes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(aligned_q && full_q) || write_index_q == read_index_q);
        record_age_matches_index: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !record_valid_q || write_index_q - record_index_q == record_age_q + 13'd1);
        read_partner_from_sram: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_request && !realign) || read_index_q[12:3] != write_index_q[12:3] || full_q || write_index_q - read_index_q > 13'd8184);
        record_partner_from_sram: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_request && realign) || record_index_q[12:3] != write_index_q[12:3] || record_age_q > 13'd8183);
        /* verilator lint_on SYNCASYNCNET */
    end

    // Late pipeline: request, SRAM access, read data register, sum
    // The partner field carries the nibble itself when it came from the
    // packing register, and its place in the SRAM word otherwise.
    typedef struct packed {
        logic                  ensemble;
        logic [INDEX_BITS-1:0] index;
        logic [4:0]            overlay;
        logic                  combined;
        logic                  bypass;
        logic [3:0]            partner;
    } late_t;

    logic  late_ensemble;
    late_t late_next;
    logic  access_valid_q;
    late_t access_q;
    logic  data_valid_q;
    late_t data_q;
    logic  sum_valid_q;
    late_t sum_q;

    assign late_ensemble = |late_now ? dm_slot[1] : wait_ensemble_q;
    assign late_next.ensemble = late_ensemble;
    assign late_next.index = |late_now ? word_index : wait_index_q;
    assign late_next.overlay = |late_now ? dm_overlay : wait_overlay_q;
    assign late_next.combined = late_combined[late_ensemble];
    assign late_next.bypass = late_bypass[late_ensemble];
    assign late_next.partner = late_bypass[late_ensemble] ? late_nibble[late_ensemble] : {1'b0, late_partner[late_ensemble][2:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid_q <= 1'b0;
            data_valid_q <= 1'b0;
            sum_valid_q <= 1'b0;
        end else begin
            access_valid_q <= |late_now | wait_leave;
            data_valid_q <= access_valid_q;
            sum_valid_q <= data_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        access_q <= late_next;
        data_q <= access_q;
        sum_q <= data_q;
    end

    // Read data register
    // The macro's output is late in the cycle, so it goes straight into this
    // register.
    logic [31:0] read_word_q [2];

    always_ff @(posedge clk) begin
        read_word_q[0] <= sram_read_data[31:0];
        read_word_q[1] <= sram_read_data[63:32];
    end

    // Sum
    logic [31:0] partner_word;
    logic [3:0]  partner;
    logic [3:0]  own;
    logic [4:0]  sum;

    assign partner_word = read_word_q[sum_q.ensemble];
    assign partner = sum_q.bypass ? sum_q.partner : partner_word[4*sum_q.partner[2:0] +: 4];
    assign own = saturate_7(sum_q.overlay);
    assign sum = {partner[3], partner} + {own[3], own};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= sum_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        done_index <= sum_q.index;
        done_overlay <= sum_q.combined ? sum : sum_q.overlay;
        done_combined <= sum_q.combined;
    end

    // Properties
    /* verilator lint_off SYNCASYNCNET */
    one_late_symbol_a_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({late_now, wait_normal, flush_go}));
    wait_register_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !wait_enter || !wait_valid_q || wait_leave);
    no_write_under_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(data_valid_q && data_q.combined && !data_q.bypass && sram_write[data_q.ensemble]));
    /* verilator lint_on SYNCASYNCNET */

endmodule
