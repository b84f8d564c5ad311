// Output stage of one datapath: lane FIFO, credit count and output register.
// Every kept symbol reserves the next FIFO entry when it leaves the demapper,
// so the lane keeps the order of acceptance. An early symbol's entry is
// complete at once, a late symbol's entry is completed by the diversity buffer,
// and the lane stops at the first incomplete entry. The symbol port is ready
// only while the free entries cover every symbol that can still arrive.

module tdmd_output #(
    parameter int INDEX_BITS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic                  run,
    input  logic                  symbol_kept,
    output logic                  sym_ready,
    input  logic                  dm_valid,
    input  logic [1:0]            dm_slot,
    input  logic                  dm_frame,
    input  logic [4:0]            dm_base0,
    input  logic [4:0]            dm_base1,
    input  logic                  word_late,
    output logic [INDEX_BITS-1:0] word_index,
    input  logic                  done_valid,
    input  logic [INDEX_BITS-1:0] done_index,
    input  logic [4:0]            done_overlay,
    input  logic                  done_combined,
    output logic                  soft_valid,
    input  logic                  soft_ready,
    output logic [1:0]            soft_slot,
    output logic                  soft_frame,
    output logic [4:0]            soft_base0,
    output logic [4:0]            soft_base1,
    output logic [4:0]            soft_overlay,
    output logic                  soft_overlay_valid,
    output logic                  soft_combined
);

    // Sixteen entries keep the lane at full rate while the demapper's
    // output follows the kept pulse by at most six cycles.
    localparam int DEPTH = 2 ** INDEX_BITS;
    localparam int WORD_BITS = 20;

    // Pointers, one extra bit for the lap
    logic [INDEX_BITS:0] write_pointer_q;
    logic [INDEX_BITS:0] read_pointer_q;
    logic [INDEX_BITS:0] occupancy;
    logic                empty;
    logic                full;

    assign occupancy = write_pointer_q - read_pointer_q;
    assign empty = occupancy == '0;
    assign full = occupancy[INDEX_BITS];
    assign word_index = write_pointer_q[INDEX_BITS-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
        end else if (dm_valid) begin
            write_pointer_q <= write_pointer_q + 1'b1;
        end
    end

    // Entries
    logic [13:0] entry [DEPTH];
    logic [4:0]  overlay [DEPTH];
    logic        combined [DEPTH];
    logic        complete_q [DEPTH];

    for (genvar n = 0; n < DEPTH; n++) begin : g_entry
        logic        reserve;
        logic        finish;
        logic        reserve_clk;
        logic        finish_clk;
        logic [13:0] entry_q;
        logic [4:0]  overlay_q;
        logic        combined_q;

        assign reserve = dm_valid & (word_index == INDEX_BITS'(n));
        assign finish = done_valid & (done_index == INDEX_BITS'(n));

        // An entry is written once in sixteen symbols, so its fields take
        // the clock only with their own write select. The select also masks
        // the data, so that the demapper's bus, which moves every cycle,
        // stops at an AND and not at the flops.
        tdmd_clock_gate u_reserve_gate (
            .clk         (clk),
            .enable      (reserve),
            .test_enable (test_enable),
            .gated_clk   (reserve_clk)
        );

        tdmd_clock_gate u_finish_gate (
            .clk         (clk),
            .enable      (finish),
            .test_enable (test_enable),
            .gated_clk   (finish_clk)
        );

        always_ff @(posedge reserve_clk) begin
            entry_q <= {word_late, dm_slot, dm_frame, dm_base0, dm_base1} & {14{reserve}};
        end

        always_ff @(posedge finish_clk) begin
            overlay_q <= done_overlay & {5{finish}};
            combined_q <= done_combined & finish;
        end

        assign entry[n] = entry_q;
        assign overlay[n] = overlay_q;
        assign combined[n] = combined_q;

        always_ff @(posedge clk) begin
            if (reserve) begin
                complete_q[n] <= ~word_late;
            end else if (finish) begin
                complete_q[n] <= 1'b1;
            end
        end
    end

    // Head of the lane
    logic [INDEX_BITS-1:0] head;
    logic [13:0]           head_entry;
    logic                  head_late;
    logic                  head_go;
    logic [WORD_BITS-1:0]  head_word;

    assign head = read_pointer_q[INDEX_BITS-1:0];
    assign head_entry = entry[head];
    assign head_late = head_entry[13];
    assign head_go = run & ~empty & complete_q[head];
    assign head_word = {head_entry, head_late ? overlay[head] : 5'd0, head_late & combined[head]};

    // Output register
    // soft_ready only selects between two prepared values for the valid bit,
    // the word and the read pointer, because it arrives late in the cycle.
    logic                 soft_valid_q;
    logic [WORD_BITS-1:0] soft_word_q;
    logic                 valid_if_ready;
    logic                 valid_if_stalled;
    logic [WORD_BITS-1:0] word_if_stalled;
    logic                 pop_if_ready;
    logic                 pop_if_stalled;
    logic [INDEX_BITS:0]  pointer_if_ready;
    logic [INDEX_BITS:0]  pointer_if_stalled;
    logic                 pop_q;

    assign valid_if_ready = head_go;
    assign valid_if_stalled = (soft_valid_q & run) | head_go;
    assign word_if_stalled = soft_valid_q ? soft_word_q : head_word;
    assign pop_if_ready = head_go;
    assign pop_if_stalled = head_go & ~soft_valid_q;
    assign pointer_if_ready = read_pointer_q + (INDEX_BITS + 1)'(pop_if_ready);
    assign pointer_if_stalled = read_pointer_q + (INDEX_BITS + 1)'(pop_if_stalled);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid_q <= 1'b0;
            read_pointer_q <= '0;
            pop_q <= 1'b0;
        end else begin
            soft_valid_q <= soft_ready ? valid_if_ready : valid_if_stalled;
            read_pointer_q <= soft_ready ? pointer_if_ready : pointer_if_stalled;
            pop_q <= soft_ready ? pop_if_ready : pop_if_stalled;
        end
    end

    always_ff @(posedge clk) begin
        soft_word_q <= soft_ready ? head_word : word_if_stalled;
    end

    assign soft_valid = soft_valid_q;
    assign soft_overlay_valid = soft_word_q[19];
    assign soft_slot = soft_word_q[18:17];
    assign soft_frame = soft_word_q[16];
    assign soft_base0 = soft_word_q[15:11];
    assign soft_base1 = soft_word_q[10:6];
    assign soft_overlay = soft_word_q[5:1];
    assign soft_combined = soft_word_q[0];

    // Credit count
    // Entries are counted from the kept pulse, one cycle after the transfer,
    // and freed one cycle after the pop. Ready leaves room for the transfer
    // that the current ready may still bring and for one more.
    logic [INDEX_BITS:0]   committed_q;
    logic [INDEX_BITS:0]   committed_d;
    logic [INDEX_BITS+1:0] needed;
    logic                  sym_ready_q;

    assign committed_d = committed_q + (INDEX_BITS + 1)'(symbol_kept) - (INDEX_BITS + 1)'(pop_q);
    assign needed = (INDEX_BITS + 2)'(committed_d) + (INDEX_BITS + 2)'(sym_ready_q) + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed_q <= '0;
            sym_ready_q <= 1'b0;
        end else begin
            committed_q <= committed_d;
            sym_ready_q <= run & (needed <= (INDEX_BITS + 2)'(DEPTH));
        end
    end

    assign sym_ready = sym_ready_q;

    // Properties
    // The reset, and a reset not yet known, only switch the properties off, so its synchronous use is waived.
    /* verilator lint_off SYNCASYNCNET */
    logic [INDEX_BITS-1:0] done_offset;

    assign done_offset = done_index - head;

    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(dm_valid && full));
    credits_within_depth: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) committed_q <= (INDEX_BITS + 1)'(DEPTH));
    entries_within_credits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) occupancy <= committed_q);
    completion_of_reserved_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !done_valid || ((INDEX_BITS + 1)'(done_offset) < occupancy && !complete_q[done_index] && entry[done_index][13]));
    completion_apart_from_reservation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(done_valid && dm_valid && done_index == word_index));

    /* verilator lint_on SYNCASYNCNET */

endmodule
