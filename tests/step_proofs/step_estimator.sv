// Estimator with A0's ports, so that B0's symbol_lock output ends on an inner net

module step_estimator #(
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
    input  logic [1:0]                    carrier_select,
    output logic [DEROT_WIDTH+8:0]        carrier_amplitude,
    output logic [DEROT_WIDTH+5:0]        carrier_noise,
    output logic                          carrier_lock
);

    logic symbol_lock;

    tdmd_estimator #(
        .DEROT_WIDTH (DEROT_WIDTH)
    ) u_unit (.*);

endmodule
