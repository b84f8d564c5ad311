// Load condition counters for the power analysis, bound into the release 1.0 RTL from outside

// A counter line is: instance, condition, clock, cycles in which it was true, cycles of that clock.
// Every instance appends its lines at the end of the run to the file named by POWER_RATES_FILE.

module tdmd_power_count #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic [WIDTH-1:0] condition
);

    longint unsigned cycles = 0;
    longint unsigned true_cycles [WIDTH];

    initial begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            true_cycles[bit_index] = 0;
        end
    end

    always @(posedge clk) begin
        cycles <= cycles + 1;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            if (condition[bit_index] === 1'b1) begin
                true_cycles[bit_index] <= true_cycles[bit_index] + 1;
            end
        end
    end

    function automatic void write_lines(string scope, string name, string clock);
        int handle;
        handle = $fopen(`POWER_RATES_FILE, "a");
        if (handle == 0) begin
            $display("ERROR power rates: cannot open %s", `POWER_RATES_FILE);
            return;
        end
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            if (WIDTH == 1) begin
                $fwrite(handle, "%s\t%s\t%s\t%0d\t%0d\n", scope, name, clock, true_cycles[bit_index], cycles);
            end else begin
                $fwrite(handle, "%s\t%s[%0d]\t%s\t%0d\t%0d\n", scope, name, bit_index, clock, true_cycles[bit_index], cycles);
            end
        end
        $fclose(handle);
    endfunction

endmodule

// Output stage: the write selects of the sixteen entries
module tdmd_power_output (
    input logic       clk,
    input logic       dm_valid,
    input logic [3:0] word_index,
    input logic       done_valid,
    input logic [3:0] done_index,
    input logic       soft_ready
);

    logic [15:0] reserve;
    logic [15:0] finish;

    for (genvar n = 0; n < 16; n++) begin : g_entry
        assign reserve[n] = dm_valid & (word_index == 4'(n));
        assign finish[n] = done_valid & (done_index == 4'(n));
    end

    tdmd_power_count #(.WIDTH(16)) u_reserve (.clk(clk), .condition(reserve));
    tdmd_power_count #(.WIDTH(16)) u_finish (.clk(clk), .condition(finish));
    tdmd_power_count #(.WIDTH(16)) u_either (.clk(clk), .condition(reserve | finish));
    tdmd_power_count u_soft_ready (.clk(clk), .condition(soft_ready));

    final begin
        u_reserve.write_lines($sformatf("%m"), "reserve", "clk_dmd");
        u_finish.write_lines($sformatf("%m"), "finish", "clk_dmd");
        u_either.write_lines($sformatf("%m"), "reserve_or_finish", "clk_dmd");
        u_soft_ready.write_lines($sformatf("%m"), "soft_ready", "clk_dmd");
    end

endmodule

// Diversity buffer: the ensembles' early and late symbols and the waiting register
module tdmd_power_diversity (
    input logic        clk,
    input logic        dm_frame,
    input logic        wait_enter,
    input logic        data_valid,
    input logic        early_go_0,
    input logic        early_go_1,
    input logic        late_go_0,
    input logic        late_go_1,
    input logic        realign_0,
    input logic        realign_1,
    input logic        combined_0,
    input logic        combined_1,
    input logic [12:0] write_index_0,
    input logic [12:0] write_index_1
);

    logic [1:0] early_go;
    logic [1:0] late_go;
    logic [1:0] read_load;
    logic [1:0] record_load;
    logic [7:0] packing_0;
    logic [7:0] packing_1;

    assign early_go = {early_go_1, early_go_0};
    assign late_go = {late_go_1, late_go_0};
    assign read_load = {realign_1 | combined_1, realign_0 | combined_0};
    assign record_load = early_go & {2{dm_frame}};

    for (genvar n = 0; n < 8; n++) begin : g_nibble
        assign packing_0[n] = early_go_0 & (write_index_0[2:0] == 3'(n));
        assign packing_1[n] = early_go_1 & (write_index_1[2:0] == 3'(n));
    end

    tdmd_power_count #(.WIDTH(2)) u_early_go (.clk(clk), .condition(early_go));
    tdmd_power_count #(.WIDTH(2)) u_late_go (.clk(clk), .condition(late_go));
    tdmd_power_count #(.WIDTH(2)) u_read_load (.clk(clk), .condition(read_load));
    tdmd_power_count #(.WIDTH(2)) u_record_load (.clk(clk), .condition(record_load));
    tdmd_power_count #(.WIDTH(8)) u_packing_0 (.clk(clk), .condition(packing_0));
    tdmd_power_count #(.WIDTH(8)) u_packing_1 (.clk(clk), .condition(packing_1));
    tdmd_power_count u_wait_enter (.clk(clk), .condition(wait_enter));
    tdmd_power_count u_data_valid (.clk(clk), .condition(data_valid));

    final begin
        u_early_go.write_lines($sformatf("%m"), "early_go", "clk_dmd");
        u_late_go.write_lines($sformatf("%m"), "late_go", "clk_dmd");
        u_read_load.write_lines($sformatf("%m"), "realign_or_combined", "clk_dmd");
        u_record_load.write_lines($sformatf("%m"), "early_go_and_frame", "clk_dmd");
        u_packing_0.write_lines($sformatf("%m"), "packing_0", "clk_dmd");
        u_packing_1.write_lines($sformatf("%m"), "packing_1", "clk_dmd");
        u_wait_enter.write_lines($sformatf("%m"), "wait_enter", "clk_dmd");
        u_data_valid.write_lines($sformatf("%m"), "data_valid", "clk_dmd");
    end

endmodule

// Crossing: transfers, copies by mask bit and the snapshot handshake
module tdmd_power_cdc (
    input logic       clk_dmd,
    input logic       pclk,
    input logic       transfer_start,
    input logic       take,
    input logic [5:0] transfer_mask,
    input logic       snapshot_start,
    input logic       snapshot_take,
    input logic       snapshot_capture
);

    tdmd_power_count u_transfer_start (.clk(pclk), .condition(transfer_start));
    tdmd_power_count u_snapshot_start (.clk(pclk), .condition(snapshot_start));
    tdmd_power_count u_take (.clk(clk_dmd), .condition(take));
    tdmd_power_count #(.WIDTH(6)) u_take_mask (.clk(clk_dmd), .condition({6{take}} & transfer_mask));
    tdmd_power_count u_snapshot_take (.clk(clk_dmd), .condition(snapshot_take));
    tdmd_power_count u_snapshot_capture (.clk(clk_dmd), .condition(snapshot_capture));

    final begin
        u_transfer_start.write_lines($sformatf("%m"), "transfer_start", "pclk");
        u_snapshot_start.write_lines($sformatf("%m"), "snapshot_start", "pclk");
        u_take.write_lines($sformatf("%m"), "take", "clk_dmd");
        u_take_mask.write_lines($sformatf("%m"), "take_mask", "clk_dmd");
        u_snapshot_take.write_lines($sformatf("%m"), "snapshot_take", "clk_dmd");
        u_snapshot_capture.write_lines($sformatf("%m"), "snapshot_capture", "clk_dmd");
    end

endmodule

// APB registers: a completed write of each configuration word
module tdmd_power_regs (
    input logic       pclk,
    input logic       write_done,
    input logic [9:0] word
);

    logic [5:0] word_write;

    for (genvar index = 0; index < 6; index++) begin : g_word
        assign word_write[index] = write_done & (word == 10'(index + 1));
    end

    tdmd_power_count #(.WIDTH(6)) u_word_write (.clk(pclk), .condition(word_write));

    final begin
        u_word_write.write_lines($sformatf("%m"), "word_write", "pclk");
    end

endmodule

// Clock gates of the RTL, for comparison with the planned ones
module tdmd_power_gated #(
    parameter string NAME = "write_enable"
) (
    input logic       clk,
    input logic [3:0] enable
);

    tdmd_power_count #(.WIDTH(4)) u_enable (.clk(clk), .condition(enable));

    final begin
        u_enable.write_lines($sformatf("%m"), NAME, "clk_dmd");
    end

endmodule

module tdmd_power_input (
    input logic clk,
    input logic rst_n,
    input logic transfer
);

    tdmd_power_count u_transfer (.clk(clk), .condition(transfer));
    tdmd_power_count u_reset (.clk(clk), .condition(~rst_n));

    final begin
        u_transfer.write_lines($sformatf("%m"), "transfer", "clk_dmd");
        u_reset.write_lines($sformatf("%m"), "in_reset", "clk_dmd");
    end

endmodule

bind tdmd_output tdmd_power_output u_power (
    .clk        (clk),
    .dm_valid   (dm_valid),
    .word_index (word_index),
    .done_valid (done_valid),
    .done_index (done_index),
    .soft_ready (soft_ready)
);

bind tdmd_diversity tdmd_power_diversity u_power (
    .clk           (clk),
    .dm_frame      (dm_frame),
    .wait_enter    (wait_enter),
    .data_valid    (data_valid_q),
    .early_go_0    (g_ensemble[0].early_go),
    .early_go_1    (g_ensemble[1].early_go),
    .late_go_0     (g_ensemble[0].late_go),
    .late_go_1     (g_ensemble[1].late_go),
    .realign_0     (g_ensemble[0].realign),
    .realign_1     (g_ensemble[1].realign),
    .combined_0    (g_ensemble[0].combined),
    .combined_1    (g_ensemble[1].combined),
    .write_index_0 (g_ensemble[0].write_index_q),
    .write_index_1 (g_ensemble[1].write_index_q)
);

bind tdmd_cdc tdmd_power_cdc u_power (
    .clk_dmd          (clk_dmd),
    .pclk             (pclk),
    .transfer_start   (transfer_start),
    .take             (take),
    .transfer_mask    (transfer_mask),
    .snapshot_start   (snapshot_start),
    .snapshot_take    (snapshot_take),
    .snapshot_capture (snapshot_capture)
);

bind tdmd_regs tdmd_power_regs u_power (
    .pclk       (pclk),
    .write_done (write_done),
    .word       (word)
);

bind tdmd_nco tdmd_power_gated u_power (
    .clk    (clk),
    .enable ({g_context[3].write_enable, g_context[2].write_enable, g_context[1].write_enable, g_context[0].write_enable})
);

bind tdmd_estimator tdmd_power_gated #(.NAME("update_enable")) u_power_update (
    .clk    (clk),
    .enable ({g_update[3].write_enable, g_update[2].write_enable, g_update[1].write_enable, g_update[0].write_enable})
);

bind tdmd_estimator tdmd_power_gated #(.NAME("offset_enable")) u_power_offset (
    .clk    (clk),
    .enable ({g_offset[3].write_enable, g_offset[2].write_enable, g_offset[1].write_enable, g_offset[0].write_enable})
);

bind tdmd_input tdmd_power_input u_power (
    .clk      (clk),
    .rst_n    (rst_n),
    .transfer (transfer)
);
