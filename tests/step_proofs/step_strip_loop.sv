// Carrier loop with B0's ports (A0's and A2's leave erase_en unread)

module step_strip_loop #(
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

    tdmd_strip_loop #(
        .DEROT_WIDTH (DEROT_WIDTH)
    ) u_unit (.*);

endmodule
