// Carrier estimator: amplitude, overlay offset, noise and lock of the four carriers.
// We update A, N and lock while the symbol is in L3, so they change at the same
// edge as the carrier's phase and a snapshot always sees one consistent state.
// S follows a cycle later from the new A. The carrier's next symbol reads it in
// L1, one cycle later still, into a register that L2 takes it from.

module tdmd_estimator #(
    parameter int DEROT_WIDTH = 14
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_enable,
    input  logic [1:0]                    offset_slot,
    output logic [DEROT_WIDTH:0]          offset,
    input  logic                          error_valid,
    input  logic [1:0]                    error_slot,
    input  logic signed [DEROT_WIDTH+1:0] error,
    input  logic [DEROT_WIDTH:0]          magnitude_sum,
    input  logic [7:0]                    offset_gain,
    input  logic [15:0]                   lock_on,
    input  logic [15:0]                   lock_off,
    output logic                          lock_summary,
    output logic                          symbol_lock,
    input  logic [1:0]                    carrier_select,
    output logic [DEROT_WIDTH+8:0]        carrier_amplitude,
    output logic [DEROT_WIDTH+5:0]        carrier_noise,
    output logic                          carrier_lock
);

    localparam int AMPLITUDE_BITS = DEROT_WIDTH + 9;
    localparam int NOISE_BITS = DEROT_WIDTH + 6;
    localparam int OFFSET_BITS = DEROT_WIDTH + 1;

    logic [AMPLITUDE_BITS-1:0] amplitude [4];
    logic [NOISE_BITS-1:0]     noise [4];
    logic [OFFSET_BITS-1:0]    offset_stored [4];
    logic                      lock [4];

    // Amplitude
    // A first-order average, now + (in - now) / 64, taken as (63 now + in) / 64
    // rounded down: one sum of three terms in place of a subtract and an add.
    localparam int AMPLITUDE_SUM_BITS = AMPLITUDE_BITS + 7;

    logic [AMPLITUDE_BITS-1:0]     amplitude_now;
    logic [AMPLITUDE_SUM_BITS-1:0] amplitude_sum;
    logic [AMPLITUDE_BITS-1:0]     amplitude_next;

    assign amplitude_now = amplitude[error_slot];
    assign amplitude_sum = {1'b0, amplitude_now, 6'd0} - AMPLITUDE_SUM_BITS'(amplitude_now) + AMPLITUDE_SUM_BITS'({magnitude_sum, 8'd0});
    assign amplitude_next = amplitude_sum[AMPLITUDE_BITS+5:6];

    // Noise
    // The same average of 16 |error|, with |error| as (error ^ sign) + sign.
    localparam int NOISE_SUM_BITS = NOISE_BITS + 7;

    logic                       error_negative;
    logic [DEROT_WIDTH+1:0]     error_flipped;
    logic [NOISE_BITS-1:0]      noise_now;
    logic [NOISE_SUM_BITS-1:0]  noise_sum;
    logic [NOISE_BITS-1:0]      noise_next;

    assign error_negative = error[DEROT_WIDTH+1];
    assign error_flipped = error ^ {(DEROT_WIDTH+2){error_negative}};
    assign noise_now = noise[error_slot];
    assign noise_sum = {1'b0, noise_now, 6'd0} - NOISE_SUM_BITS'(noise_now) + NOISE_SUM_BITS'({error_flipped, 4'd0})
                     + NOISE_SUM_BITS'({error_negative, 4'd0});
    assign noise_next = noise_sum[NOISE_BITS+5:6];

    // Lock
    logic [DEROT_WIDTH+1:0] level;
    logic                   lock_now;
    logic                   lock_next;

    assign level = noise_next[NOISE_BITS-1:4];
    assign lock_now = lock[error_slot];
    assign symbol_lock = lock_now;

    always_comb begin
        if (16'(level) < lock_on) begin
            lock_next = 1'b1;
        end else if (16'(level) > lock_off) begin
            lock_next = 1'b0;
        end else begin
            lock_next = lock_now;
        end
    end

    // Carrier contexts
    for (genvar carrier = 0; carrier < 4; carrier++) begin : g_update
        logic                      write_enable;
        logic                      context_clk;
        logic [AMPLITUDE_BITS-1:0] amplitude_q;
        logic [NOISE_BITS-1:0]     noise_q;
        logic                      lock_q;

        assign write_enable = (error_valid & (error_slot == 2'(carrier))) | ~rst_n;

        tdmd_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (test_enable),
            .gated_clk   (context_clk)
        );

        always_ff @(posedge context_clk or negedge rst_n) begin
            if (!rst_n) begin
                amplitude_q <= '0;
                noise_q <= '0;
                lock_q <= 1'b0;
            end else begin
                amplitude_q <= amplitude_next;
                noise_q <= noise_next;
                lock_q <= lock_next;
            end
        end

        assign amplitude[carrier] = amplitude_q;
        assign noise[carrier] = noise_q;
        assign lock[carrier] = lock_q;
    end

    // Offset, one cycle after the amplitude
    logic                      scale_valid_q;
    logic [1:0]                scale_slot_q;
    logic [OFFSET_BITS-1:0]    scaled_amplitude;
    // The low byte of the product is shifted out.
    // verilator lint_off UNUSEDSIGNAL
    logic [OFFSET_BITS+7:0]    offset_product;
    // verilator lint_on UNUSEDSIGNAL
    logic [OFFSET_BITS-1:0]    offset_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid_q <= 1'b0;
        end else begin
            scale_valid_q <= error_valid;
        end
    end

    always_ff @(posedge clk) begin
        scale_slot_q <= error_slot;
    end

    assign scaled_amplitude = amplitude[scale_slot_q][AMPLITUDE_BITS-1:8];
    assign offset_product = scaled_amplitude * offset_gain;
    assign offset_next = offset_product[OFFSET_BITS+7:8];

    for (genvar carrier = 0; carrier < 4; carrier++) begin : g_offset
        logic                   write_enable;
        logic                   offset_clk;
        logic [OFFSET_BITS-1:0] offset_q;

        assign write_enable = (scale_valid_q & (scale_slot_q == 2'(carrier))) | ~rst_n;

        tdmd_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (test_enable),
            .gated_clk   (offset_clk)
        );

        always_ff @(posedge offset_clk or negedge rst_n) begin
            if (!rst_n) begin
                offset_q <= '0;
            end else begin
                offset_q <= offset_next;
            end
        end

        assign offset_stored[carrier] = offset_q;
    end

    assign offset = offset_stored[offset_slot];
    assign lock_summary = lock[0] & lock[1] & lock[2] & lock[3];

    // Carrier readout
    assign carrier_amplitude = amplitude[carrier_select];
    assign carrier_noise = noise[carrier_select];
    assign carrier_lock = lock[carrier_select];

endmodule
