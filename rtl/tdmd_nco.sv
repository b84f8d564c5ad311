// Carrier NCO: phase and frequency of the four carriers, and the quarter-wave table.
// In L0 we read the phase of the incoming symbol's carrier and look up its
// cosine and sine, addressing one 256-step table twice. In L3 the strip loop
// reads the same carrier's phase and frequency, and we write the new values at
// the end of that cycle, in time for the carrier's next symbol in L0.

module tdmd_nco #(
    parameter int DEROT_WIDTH = 14
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_enable,
    input  logic [1:0]                    table_slot,
    output logic signed [DEROT_WIDTH-1:0] table_cos,
    output logic signed [DEROT_WIDTH-1:0] table_sin,
    input  logic                          update_valid,
    input  logic [1:0]                    update_slot,
    input  logic [23:0]                   update_phase,
    input  logic [23:0]                   update_freq,
    output logic [23:0]                   current_phase,
    output logic [23:0]                   current_freq,
    input  logic [1:0]                    carrier_select,
    output logic [23:0]                   carrier_phase,
    output logic [23:0]                   carrier_freq
);

    localparam int MAGNITUDE_BITS = DEROT_WIDTH - 1;
    localparam int TABLE_BITS = 256 * MAGNITUDE_BITS;

    // Sine at the middle of each step. The polynomial runs in 64-bit integers
    // so that every tool and the reference model get the same table.
    function automatic logic [TABLE_BITS-1:0] build_table();
        longint one;
        longint amplitude;
        longint x;
        longint x2;
        longint t;
        longint s;
        logic [TABLE_BITS-1:0] table_bits;
        one = 64'sd1 << 30;
        amplitude = (64'sd1 << (DEROT_WIDTH - 1)) - 64'sd1;
        table_bits = '0;
        for (int k = 0; k < 256; k++) begin
            x = (64'sd3373259426 * longint'(2 * k + 1)) >> 10;
            x2 = (x * x) >> 30;
            t = one;
            t = one - ((x2 * t) >> 30) / 64'sd110;
            t = one - ((x2 * t) >> 30) / 64'sd72;
            t = one - ((x2 * t) >> 30) / 64'sd42;
            t = one - ((x2 * t) >> 30) / 64'sd20;
            t = one - ((x2 * t) >> 30) / 64'sd6;
            s = (x * t) >> 30;
            table_bits[k*MAGNITUDE_BITS +: MAGNITUDE_BITS] = MAGNITUDE_BITS'((amplitude * s + (64'sd1 << 29)) >> 30);
        end
        return table_bits;
    endfunction

    localparam logic [TABLE_BITS-1:0] SINE_TABLE = build_table();

    logic [23:0] phase [4];
    logic [23:0] freq [4];

    // Stage L0: fold the phase to a quarter wave
    logic [9:0]                table_phase;
    logic [1:0]                quadrant;
    logic [7:0]                step;
    logic [7:0]                cos_step;
    logic [7:0]                sin_step;
    logic [MAGNITUDE_BITS-1:0] cos_magnitude;
    logic [MAGNITUDE_BITS-1:0] sin_magnitude;
    logic                      cos_negative;
    logic                      sin_negative;

    assign table_phase = phase[table_slot][23:14];
    assign quadrant = table_phase[9:8];
    assign step = table_phase[7:0];

    // The cosine of step k is the sine of step 255 - k, which is ~k.
    assign cos_step = quadrant[0] ? step : ~step;
    assign sin_step = quadrant[0] ? ~step : step;
    assign cos_magnitude = SINE_TABLE[cos_step*MAGNITUDE_BITS +: MAGNITUDE_BITS];
    assign sin_magnitude = SINE_TABLE[sin_step*MAGNITUDE_BITS +: MAGNITUDE_BITS];
    assign cos_negative = quadrant[1] ^ quadrant[0];
    assign sin_negative = quadrant[1];

    assign table_cos = cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
    assign table_sin = sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});

    // Stage L3: context of the updated carrier
    assign current_phase = phase[update_slot];
    assign current_freq = freq[update_slot];

    // Carrier contexts
    for (genvar carrier = 0; carrier < 4; carrier++) begin : g_context
        logic        write_enable;
        logic        context_clk;
        logic [23:0] phase_q;
        logic [23:0] freq_q;

        // The gate also opens during reset, so that the contexts see a clock
        // edge while rst_n is low even when simulation starts without one.
        assign write_enable = (update_valid & (update_slot == 2'(carrier))) | ~rst_n;

        tdmd_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (test_enable),
            .gated_clk   (context_clk)
        );

        always_ff @(posedge context_clk or negedge rst_n) begin
            if (!rst_n) begin
                phase_q <= 24'd0;
                freq_q <= 24'd0;
            end else begin
                phase_q <= update_phase;
                freq_q <= update_freq;
            end
        end

        assign phase[carrier] = phase_q;
        assign freq[carrier] = freq_q;
    end

    // Carrier readout
    assign carrier_phase = phase[carrier_select];
    assign carrier_freq = freq[carrier_select];

endmodule
