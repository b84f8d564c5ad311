// Strip loop: stages L2 and L3 of the carrier loop.
// In L2 we take the base decision from the signs of the derotated sample, strip
// it by the conjugate of that decision and measure the phase error against the
// carrier's overlay offset. In L3 the error goes through the shift gains, and
// the new frequency and phase go back to the NCO, which writes them at the end
// of the cycle.

module tdmd_strip_loop #(
    parameter int DEROT_WIDTH = 14
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          derotated_valid,
    input  logic [1:0]                    derotated_slot,
    input  logic                          derotated_frame,
    input  logic signed [DEROT_WIDTH-1:0] derotated_i,
    input  logic signed [DEROT_WIDTH-1:0] derotated_q,
    input  logic [DEROT_WIDTH:0]          offset,
    input  logic [4:0]                    kp_shift,
    input  logic [4:0]                    ki_shift,
    input  logic                          erase_en,
    output logic                          error_valid,
    output logic [1:0]                    error_slot,
    output logic                          error_frame,
    output logic signed [DEROT_WIDTH+1:0] error,
    output logic [DEROT_WIDTH:0]          magnitude_sum,
    output logic signed [DEROT_WIDTH:0]   strip_imag,
    input  logic [23:0]                   current_phase,
    input  logic [23:0]                   current_freq,
    output logic [23:0]                   next_phase,
    output logic [23:0]                   next_freq
);

    // Stage L2: decision and strip
    // Each conditional negation is written as an inversion and a carry bit, so
    // that every sum of L2 is one multi-operand add: synthesis then builds a
    // carry-save tree and no incrementer stands in front of the adders.
    localparam int WIDE = DEROT_WIDTH + 2;

    logic            sign_i;
    logic            sign_q;
    logic            negate_i;
    logic [WIDE-1:0] flipped_i;
    logic [WIDE-1:0] flipped_q;
    logic [WIDE-1:0] strip_q;
    logic [WIDE-1:0] strip_i;
    logic [WIDE-1:0] imag_wide;
    logic [WIDE-1:0] sum_wide;

    assign sign_i = derotated_i[DEROT_WIDTH-1];
    assign sign_q = derotated_q[DEROT_WIDTH-1];
    assign negate_i = ~sign_q;

    // |i| + |q|, as (i ^ sign_i) + sign_i + (q ^ sign_q) + sign_q
    assign flipped_i = WIDE'(derotated_i[DEROT_WIDTH-1:0] ^ {DEROT_WIDTH{sign_i}});
    assign flipped_q = WIDE'(derotated_q[DEROT_WIDTH-1:0] ^ {DEROT_WIDTH{sign_q}});
    assign sum_wide = flipped_i + flipped_q + WIDE'(sign_i) + WIDE'(sign_q);

    // strip by the conjugate base decision: (sign_i ? -q : q) - (sign_q ? -i : i)
    assign strip_q = WIDE'(derotated_q) ^ {WIDE{sign_i}};
    assign strip_i = WIDE'(derotated_i) ^ {WIDE{negate_i}};
    assign imag_wide = strip_q + strip_i + WIDE'(sign_i) + WIDE'(negate_i);

    logic [DEROT_WIDTH:0]        sum_next;
    logic signed [DEROT_WIDTH:0] imag_next;

    assign sum_next = sum_wide[DEROT_WIDTH:0];
    assign imag_next = imag_wide[DEROT_WIDTH:0];

    // Stage L2: phase error
    // We form zI - S and zI + S beside zI and let the overlay decision select,
    // which keeps L2 short. The error register needs that slack for the erasure
    // gate, which goes on error_next as one AND per bit.
    // Each of the two sums starts with a carry-save row written out by hand,
    // and both are kept whole: left to itself, synthesis shares one carry
    // network between them and puts the overlay decision in front of it.
    logic            overlay_bit;
    logic [WIDE-1:0] offset_wide;
    logic [WIDE-1:0] offset_inverted;
    logic [WIDE-1:0] plus_sum;
    logic [WIDE-1:0] plus_carry;
    logic [WIDE-1:0] minus_sum;
    logic [WIDE-1:0] minus_carry;
    (* keep *) logic [WIDE-1:0] error_minus;
    (* keep *) logic [WIDE-1:0] error_plus;
    logic [WIDE-1:0] error_next;

    assign overlay_bit = ~imag_next[DEROT_WIDTH];
    assign offset_wide = WIDE'(offset);
    assign offset_inverted = ~offset_wide;

    // zI + S: strip_q + strip_i + S + sign_i + negate_i
    assign plus_sum = strip_q ^ strip_i ^ offset_wide;
    assign plus_carry = {(strip_q[WIDE-2:0] & strip_i[WIDE-2:0]) | (strip_q[WIDE-2:0] & offset_wide[WIDE-2:0])
                         | (strip_i[WIDE-2:0] & offset_wide[WIDE-2:0]), sign_i};
    assign error_plus = plus_sum + plus_carry + WIDE'(negate_i);

    // zI - S: strip_q + strip_i + ~S + sign_i + negate_i + 1, the last two as the two-bit {negate_i, sign_q}
    assign minus_sum = strip_q ^ strip_i ^ offset_inverted;
    assign minus_carry = {(strip_q[WIDE-2:0] & strip_i[WIDE-2:0]) | (strip_q[WIDE-2:0] & offset_inverted[WIDE-2:0])
                          | (strip_i[WIDE-2:0] & offset_inverted[WIDE-2:0]), sign_i};
    assign error_minus = minus_sum + minus_carry + WIDE'({negate_i, sign_q});
    assign error_next = overlay_bit ? error_minus : error_plus;

    // Stage L2: erasure
    // The most negative sample has magnitude 2^(W-1) here, so it is never erased.
    localparam logic [DEROT_WIDTH-1:0] ERASE_THRESHOLD = DEROT_WIDTH'(1) << (DEROT_WIDTH - 5);

    logic [DEROT_WIDTH-1:0] magnitude_i;
    logic [DEROT_WIDTH-1:0] magnitude_q;
    logic                   erase;

    assign magnitude_i = sign_i ? DEROT_WIDTH'(-derotated_i) : derotated_i;
    assign magnitude_q = sign_q ? DEROT_WIDTH'(-derotated_q) : derotated_q;
    assign erase = erase_en & ((magnitude_i < ERASE_THRESHOLD) | (magnitude_q < ERASE_THRESHOLD));

    // Error register
    logic                          error_valid_q;
    logic [1:0]                    error_slot_q;
    logic                          error_frame_q;
    logic signed [DEROT_WIDTH+1:0] error_q;
    logic [DEROT_WIDTH:0]          magnitude_sum_q;
    logic signed [DEROT_WIDTH:0]   strip_imag_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid_q <= 1'b0;
        end else begin
            error_valid_q <= derotated_valid;
        end
    end

    always_ff @(posedge clk) begin
        error_slot_q <= derotated_slot;
        error_frame_q <= derotated_frame;
        error_q <= erase ? '0 : error_next;
        magnitude_sum_q <= sum_next;
        strip_imag_q <= imag_next;
    end

    assign error_valid = error_valid_q;
    assign error_slot = error_slot_q;
    assign error_frame = error_frame_q;
    assign error = error_q;
    assign magnitude_sum = magnitude_sum_q;
    assign strip_imag = strip_imag_q;

    // Stage L3: PI filter
    logic signed [23:0] error_scaled;
    logic signed [23:0] integral_step;
    logic signed [23:0] proportional_step;

    assign error_scaled = {error_q, {(22 - DEROT_WIDTH){1'b0}}};
    assign integral_step = (ki_shift >= 5'd24) ? 24'sd0 : error_scaled >>> ki_shift;
    assign proportional_step = (kp_shift >= 5'd24) ? 24'sd0 : error_scaled >>> kp_shift;
    assign next_freq = current_freq + integral_step;

    // P + F' + kp, taken as one sum of four
    assign next_phase = current_phase + current_freq + integral_step + proportional_step;

endmodule
