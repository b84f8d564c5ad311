// Soft demapper: base LLRs from the derotated sample in L2, overlay LLR from zI in L3

module tdmd_demapper #(
    parameter int DEROT_WIDTH = 14
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic signed [DEROT_WIDTH-1:0] derotated_i,
    input  logic signed [DEROT_WIDTH-1:0] derotated_q,
    input  logic                          error_valid,
    input  logic [1:0]                    error_slot,
    input  logic                          error_frame,
    input  logic signed [DEROT_WIDTH:0]   strip_imag,
    input  logic [7:0]                    base_gain,
    input  logic [7:0]                    overlay_gain,
    input  logic                          overlay_en,
    input  logic                          symbol_lock,
    output logic                          dm_valid,
    output logic [1:0]                    dm_slot,
    output logic                          dm_frame,
    output logic signed [4:0]             dm_base0,
    output logic signed [4:0]             dm_base1,
    output logic signed [4:0]             dm_overlay
);

    function automatic logic signed [4:0] saturate(input logic signed [8:0] value);
        if (value > 9'sd15) begin
            return 5'sd15;
        end else if (value < -9'sd15) begin
            return -5'sd15;
        end else begin
            return value[4:0];
        end
    endfunction

    // Base LLRs, beside L2
    // Only bits DEROT_WIDTH+8 to DEROT_WIDTH+1 of each product are used.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [DEROT_WIDTH+8:0] product_i;
    logic signed [DEROT_WIDTH+8:0] product_q;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [4:0]             base0_q;
    logic signed [4:0]             base1_q;

    assign product_i = derotated_i * $signed({1'b0, base_gain});
    assign product_q = derotated_q * $signed({1'b0, base_gain});

    always_ff @(posedge clk) begin
        base0_q <= saturate(9'($signed(product_i[DEROT_WIDTH+8:DEROT_WIDTH+1])));
        base1_q <= saturate(9'($signed(product_q[DEROT_WIDTH+8:DEROT_WIDTH+1])));
    end

    // Overlay LLR, beside L3
    // With overlay_en set, an unlocked carrier's LLR is 0, so that it adds
    // nothing to its partner's. The lock bit is the carrier's own while the
    // symbol is in L3, as its previous symbol left it.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [DEROT_WIDTH+9:0] product_overlay;
    // verilator lint_on UNUSEDSIGNAL
    logic                          overlay_keep;

    assign product_overlay = strip_imag * $signed({1'b0, overlay_gain});
    assign overlay_keep = symbol_lock | ~overlay_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dm_valid <= 1'b0;
        end else begin
            dm_valid <= error_valid;
        end
    end

    always_ff @(posedge clk) begin
        dm_slot <= error_slot;
        dm_frame <= error_frame;
        dm_base0 <= base0_q;
        dm_base1 <= base1_q;
        dm_overlay <= saturate($signed(product_overlay[DEROT_WIDTH+9:DEROT_WIDTH+1])) & {5{overlay_keep}};
    end

endmodule
