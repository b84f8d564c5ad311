// Demapper with B0's ports (A0's reads neither overlay_en nor symbol_lock, A2's not overlay_en)

module step_demapper #(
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

    tdmd_demapper #(
        .DEROT_WIDTH (DEROT_WIDTH)
    ) u_unit (.*);

endmodule
