// Derotator: stage L1 of the carrier loop, the complex multiply by the conjugate table phase

module tdmd_derotator #(
    parameter int DEROT_WIDTH = 14
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          in_valid,
    input  logic [1:0]                    in_slot,
    input  logic                          in_frame,
    input  logic signed [9:0]             in_i,
    input  logic signed [9:0]             in_q,
    input  logic signed [DEROT_WIDTH-1:0] table_cos,
    input  logic signed [DEROT_WIDTH-1:0] table_sin,
    output logic                          derotated_valid,
    output logic [1:0]                    derotated_slot,
    output logic                          derotated_frame,
    output logic signed [DEROT_WIDTH-1:0] derotated_i,
    output logic signed [DEROT_WIDTH-1:0] derotated_q
);

    localparam int SUM_BITS = DEROT_WIDTH + 11;
    localparam logic signed [SUM_BITS-1:0] HALF = SUM_BITS'(512);

    // L0 to L1 register
    logic                          sample_valid_q;
    logic [1:0]                    sample_slot_q;
    logic                          sample_frame_q;
    logic signed [9:0]             sample_i_q;
    logic signed [9:0]             sample_q_q;
    logic signed [DEROT_WIDTH-1:0] cos_q;
    logic signed [DEROT_WIDTH-1:0] sin_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid_q <= 1'b0;
        end else begin
            sample_valid_q <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample_slot_q <= in_slot;
        sample_frame_q <= in_frame;
        sample_i_q <= in_i;
        sample_q_q <= in_q;
        cos_q <= table_cos;
        sin_q <= table_sin;
    end

    // Stage L1: multiply and round
    // Only bits DEROT_WIDTH+9 to 10 of each sum are kept. The magnitude stays
    // under 0.71 * 2^(DEROT_WIDTH-1), so the top bit is a copy of the sign.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [SUM_BITS-1:0] sum_i;
    logic signed [SUM_BITS-1:0] sum_q;
    // verilator lint_on UNUSEDSIGNAL

    assign sum_i = sample_i_q * cos_q + sample_q_q * sin_q + HALF;
    assign sum_q = sample_q_q * cos_q - sample_i_q * sin_q + HALF;

    // Derotated register
    logic                          derotated_valid_q;
    logic [1:0]                    derotated_slot_q;
    logic                          derotated_frame_q;
    logic signed [DEROT_WIDTH-1:0] derotated_i_q;
    logic signed [DEROT_WIDTH-1:0] derotated_q_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            derotated_valid_q <= 1'b0;
        end else begin
            derotated_valid_q <= sample_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        derotated_slot_q <= sample_slot_q;
        derotated_frame_q <= sample_frame_q;
        derotated_i_q <= sum_i[DEROT_WIDTH+9:10];
        derotated_q_q <= sum_q[DEROT_WIDTH+9:10];
    end

    assign derotated_valid = derotated_valid_q;
    assign derotated_slot = derotated_slot_q;
    assign derotated_frame = derotated_frame_q;
    assign derotated_i = derotated_i_q;
    assign derotated_q = derotated_q_q;

endmodule
