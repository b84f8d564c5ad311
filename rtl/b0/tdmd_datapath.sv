// One datapath: input stage, carrier loop, estimator, demapper, diversity buffer and lane

module tdmd_datapath #(
    parameter int DEROT_WIDTH = 14
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   run,
    input  logic                   scan_en,
    input  logic                   sym_valid,
    output logic                   sym_ready,
    input  logic [9:0]             sym_i,
    input  logic [9:0]             sym_q,
    input  logic [1:0]             sym_slot,
    input  logic                   sym_frame,
    output logic                   soft_valid,
    input  logic                   soft_ready,
    output logic [1:0]             soft_slot,
    output logic                   soft_frame,
    output logic [4:0]             soft_base0,
    output logic [4:0]             soft_base1,
    output logic [4:0]             soft_overlay,
    output logic                   soft_overlay_valid,
    output logic                   soft_combined,
    input  logic                   config_take,
    input  logic [1:0]             early_b,
    input  logic [4:0]             kp_shift,
    input  logic [4:0]             ki_shift,
    input  logic [7:0]             base_gain,
    input  logic [7:0]             overlay_gain,
    input  logic [7:0]             offset_gain,
    input  logic [15:0]            lock_on,
    input  logic [15:0]            lock_off,
    input  logic                   erase_en,
    input  logic                   overlay_en,
    input  logic [1:0]             clear_align_drop,
    input  logic [1:0]             clear_no_record,
    input  logic                   clear_slot_error,
    output logic [1:0]             aligned,
    output logic [1:0]             align_drop,
    output logic [1:0]             no_record,
    output logic                   slot_error,
    output logic                   lock_summary,
    input  logic [1:0]             carrier_select,
    output logic [23:0]            carrier_phase,
    output logic [23:0]            carrier_freq,
    output logic [DEROT_WIDTH+8:0] carrier_amplitude,
    output logic [DEROT_WIDTH+5:0] carrier_noise,
    output logic                   carrier_lock,
    output logic [3:0]             sram_enable,
    output logic [3:0]             sram_write,
    output logic [35:0]            sram_address,
    output logic [127:0]           sram_write_data,
    input  logic [127:0]           sram_read_data
);

    localparam int INDEX_BITS = 4;

    // Configuration stage
    // The copies in tdmd_cdc sit far from both datapaths, so each datapath
    // registers them again at its boundary, with the copies' reset values.
    // Both stages load on the same edge, so every unit of both datapaths sees
    // a change in the same cycle, one after the copies. The clear pulses take
    // the same stage and keep their order with the configuration.
    //
    // The copies change only at the edge that ends a take, so the stage
    // takes the clock one cycle after it, from take registered here. Gated
    // by take itself it would load the copies' old values. The clear pulses
    // load every cycle and stay on the free clock.
    logic [1:0]  config_early_q;
    logic [4:0]  config_kp_shift_q;
    logic [4:0]  config_ki_shift_q;
    logic [7:0]  config_base_gain_q;
    logic [7:0]  config_overlay_gain_q;
    logic [7:0]  config_offset_gain_q;
    logic        config_erase_en_q;
    logic        config_overlay_en_q;
    logic [15:0] config_lock_on_q;
    logic [15:0] config_lock_off_q;
    logic [1:0]  clear_align_drop_q;
    logic [1:0]  clear_no_record_q;
    logic        clear_slot_error_q;

    logic config_take_q;
    logic config_enable;
    logic config_clk;
    logic config_lock_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_take_q <= 1'b0;
        end else begin
            config_take_q <= config_take;
        end
    end

    assign config_enable = config_take_q | ~rst_n;

    tdmd_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    tdmd_clock_gate u_config_lock_gate (
        .clk         (clk),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gated_clk   (config_lock_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_early_q        <= 2'b00;
            config_kp_shift_q     <= 5'd6;
            config_ki_shift_q     <= 5'd12;
            config_base_gain_q    <= 8'h40;
            config_overlay_gain_q <= 8'h40;
            config_offset_gain_q  <= 8'h6A;
            config_erase_en_q     <= 1'b0;
            config_overlay_en_q   <= 1'b0;
        end else begin
            config_early_q        <= early_b;
            config_kp_shift_q     <= kp_shift;
            config_ki_shift_q     <= ki_shift;
            config_base_gain_q    <= base_gain;
            config_overlay_gain_q <= overlay_gain;
            config_offset_gain_q  <= offset_gain;
            config_erase_en_q     <= erase_en;
            config_overlay_en_q   <= overlay_en;
        end
    end

    always_ff @(posedge config_lock_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_lock_on_q      <= 16'h0100;
            config_lock_off_q     <= 16'h0180;
        end else begin
            config_lock_on_q      <= lock_on;
            config_lock_off_q     <= lock_off;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_align_drop_q    <= 2'b00;
            clear_no_record_q     <= 2'b00;
            clear_slot_error_q    <= 1'b0;
        end else begin
            clear_align_drop_q    <= clear_align_drop;
            clear_no_record_q     <= clear_no_record;
            clear_slot_error_q    <= clear_slot_error;
        end
    end

    // Input stage
    logic       symbol_kept;
    logic [1:0] kept_slot;
    logic       kept_frame;
    logic [9:0] kept_i;
    logic [9:0] kept_q;

    tdmd_input u_input (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .sym_valid        (sym_valid),
        .sym_ready        (sym_ready),
        .sym_i            (sym_i),
        .sym_q            (sym_q),
        .sym_slot         (sym_slot),
        .sym_frame        (sym_frame),
        .clear_slot_error (clear_slot_error_q),
        .symbol_kept      (symbol_kept),
        .kept_slot        (kept_slot),
        .kept_frame       (kept_frame),
        .kept_i           (kept_i),
        .kept_q           (kept_q),
        .slot_error       (slot_error)
    );

    // Carrier loop
    logic signed [DEROT_WIDTH-1:0] table_cos;
    logic signed [DEROT_WIDTH-1:0] table_sin;
    logic                          derotated_valid;
    logic [1:0]                    derotated_slot;
    logic                          derotated_frame;
    logic signed [DEROT_WIDTH-1:0] derotated_i;
    logic signed [DEROT_WIDTH-1:0] derotated_q;
    logic [DEROT_WIDTH:0]          offset;
    logic                          error_valid;
    logic [1:0]                    error_slot;
    logic                          error_frame;
    logic signed [DEROT_WIDTH+1:0] error;
    logic [DEROT_WIDTH:0]          magnitude_sum;
    logic signed [DEROT_WIDTH:0]   strip_imag;
    logic [23:0]                   current_phase;
    logic [23:0]                   current_freq;
    logic [23:0]                   next_phase;
    logic [23:0]                   next_freq;

    tdmd_nco #(
        .DEROT_WIDTH (DEROT_WIDTH)
    ) u_nco (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (scan_en),
        .table_slot     (kept_slot),
        .table_cos      (table_cos),
        .table_sin      (table_sin),
        .update_valid   (error_valid),
        .update_slot    (error_slot),
        .update_phase   (next_phase),
        .update_freq    (next_freq),
        .current_phase  (current_phase),
        .current_freq   (current_freq),
        .carrier_select (carrier_select),
        .carrier_phase  (carrier_phase),
        .carrier_freq   (carrier_freq)
    );

    tdmd_derotator #(
        .DEROT_WIDTH (DEROT_WIDTH)
    ) u_derotator (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (symbol_kept),
        .in_slot         (kept_slot),
        .in_frame        (kept_frame),
        .in_i            (kept_i),
        .in_q            (kept_q),
        .table_cos       (table_cos),
        .table_sin       (table_sin),
        .derotated_valid (derotated_valid),
        .derotated_slot  (derotated_slot),
        .derotated_frame (derotated_frame),
        .derotated_i     (derotated_i),
        .derotated_q     (derotated_q)
    );

    tdmd_strip_loop #(
        .DEROT_WIDTH (DEROT_WIDTH)
    ) u_strip_loop (
        .clk             (clk),
        .rst_n           (rst_n),
        .derotated_valid (derotated_valid),
        .derotated_slot  (derotated_slot),
        .derotated_frame (derotated_frame),
        .derotated_i     (derotated_i),
        .derotated_q     (derotated_q),
        .offset          (offset),
        .kp_shift        (config_kp_shift_q),
        .ki_shift        (config_ki_shift_q),
        .erase_en        (config_erase_en_q),
        .error_valid     (error_valid),
        .error_slot      (error_slot),
        .error_frame     (error_frame),
        .error           (error),
        .magnitude_sum   (magnitude_sum),
        .strip_imag      (strip_imag),
        .current_phase   (current_phase),
        .current_freq    (current_freq),
        .next_phase      (next_phase),
        .next_freq       (next_freq)
    );

    // Estimator
    logic symbol_lock;

    tdmd_estimator #(
        .DEROT_WIDTH (DEROT_WIDTH)
    ) u_estimator (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (scan_en),
        .offset_slot       (derotated_slot),
        .offset            (offset),
        .error_valid       (error_valid),
        .error_slot        (error_slot),
        .error             (error),
        .magnitude_sum     (magnitude_sum),
        .offset_gain       (config_offset_gain_q),
        .lock_on           (config_lock_on_q),
        .lock_off          (config_lock_off_q),
        .lock_summary      (lock_summary),
        .symbol_lock       (symbol_lock),
        .carrier_select    (carrier_select),
        .carrier_amplitude (carrier_amplitude),
        .carrier_noise     (carrier_noise),
        .carrier_lock      (carrier_lock)
    );

    // Demapper
    logic       dm_valid;
    logic [1:0] dm_slot;
    logic       dm_frame;
    logic [4:0] dm_base0;
    logic [4:0] dm_base1;
    logic [4:0] dm_overlay;

    tdmd_demapper #(
        .DEROT_WIDTH (DEROT_WIDTH)
    ) u_demapper (
        .clk          (clk),
        .rst_n        (rst_n),
        .derotated_i  (derotated_i),
        .derotated_q  (derotated_q),
        .error_valid  (error_valid),
        .error_slot   (error_slot),
        .error_frame  (error_frame),
        .strip_imag   (strip_imag),
        .base_gain    (config_base_gain_q),
        .overlay_gain (config_overlay_gain_q),
        .overlay_en   (config_overlay_en_q),
        .symbol_lock  (symbol_lock),
        .dm_valid     (dm_valid),
        .dm_slot      (dm_slot),
        .dm_frame     (dm_frame),
        .dm_base0     (dm_base0),
        .dm_base1     (dm_base1),
        .dm_overlay   (dm_overlay)
    );

    // Diversity buffer
    logic                  word_late;
    logic [INDEX_BITS-1:0] word_index;
    logic                  done_valid;
    logic [INDEX_BITS-1:0] done_index;
    logic [4:0]            done_overlay;
    logic                  done_combined;

    tdmd_diversity #(
        .INDEX_BITS (INDEX_BITS)
    ) u_diversity (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .dm_valid         (dm_valid),
        .dm_slot          (dm_slot),
        .dm_frame         (dm_frame),
        .dm_overlay       (dm_overlay),
        .early_b          (config_early_q),
        .clear_align_drop (clear_align_drop_q),
        .clear_no_record  (clear_no_record_q),
        .aligned          (aligned),
        .align_drop       (align_drop),
        .no_record        (no_record),
        .word_index       (word_index),
        .word_late        (word_late),
        .done_valid       (done_valid),
        .done_index       (done_index),
        .done_overlay     (done_overlay),
        .done_combined    (done_combined),
        .sram_enable      (sram_enable),
        .sram_write       (sram_write),
        .sram_address     (sram_address),
        .sram_write_data  (sram_write_data),
        .sram_read_data   (sram_read_data)
    );

    // Lane
    tdmd_output #(
        .INDEX_BITS (INDEX_BITS)
    ) u_output (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (scan_en),
        .run                (run),
        .symbol_kept        (symbol_kept),
        .sym_ready          (sym_ready),
        .dm_valid           (dm_valid),
        .dm_slot            (dm_slot),
        .dm_frame           (dm_frame),
        .dm_base0           (dm_base0),
        .dm_base1           (dm_base1),
        .word_late          (word_late),
        .word_index         (word_index),
        .done_valid         (done_valid),
        .done_index         (done_index),
        .done_overlay       (done_overlay),
        .done_combined      (done_combined),
        .soft_valid         (soft_valid),
        .soft_ready         (soft_ready),
        .soft_slot          (soft_slot),
        .soft_frame         (soft_frame),
        .soft_base0         (soft_base0),
        .soft_base1         (soft_base1),
        .soft_overlay       (soft_overlay),
        .soft_overlay_valid (soft_overlay_valid),
        .soft_combined      (soft_combined)
    );

endmodule
