// Symbol port register and rotation check of one datapath

module tdmd_input (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,
    input  logic       sym_valid,
    input  logic       sym_ready,
    input  logic [9:0] sym_i,
    input  logic [9:0] sym_q,
    input  logic [1:0] sym_slot,
    input  logic       sym_frame,
    input  logic       clear_slot_error,
    output logic       symbol_kept,
    output logic [1:0] kept_slot,
    output logic       kept_frame,
    output logic [9:0] kept_i,
    output logic [9:0] kept_q,
    output logic       slot_error
);

    logic       transfer;
    logic       port_valid_q;
    logic [9:0] port_i_q;
    logic [9:0] port_q_q;
    logic [1:0] port_slot_q;
    logic       port_frame_q;
    logic [1:0] expected_slot_q;
    logic       in_rotation;
    logic       dropped;
    logic       port_clk;

    assign transfer = sym_valid & sym_ready;

    // Port register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid_q <= 1'b0;
        end else begin
            port_valid_q <= transfer;
        end
    end

    tdmd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (test_enable),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_i_q <= sym_i;
        port_q_q <= sym_q;
        port_slot_q <= sym_slot;
        port_frame_q <= sym_frame;
    end

    // Rotation check
    assign in_rotation = (port_slot_q == expected_slot_q);
    assign symbol_kept = port_valid_q & in_rotation;
    assign dropped = port_valid_q & ~in_rotation;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_slot_q <= 2'd0;
        end else if (symbol_kept) begin
            expected_slot_q <= expected_slot_q + 2'd1;
        end
    end

    // A drop in the cycle of a clear leaves the bit set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_error <= 1'b0;
        end else begin
            slot_error <= dropped | (slot_error & ~clear_slot_error);
        end
    end

    assign kept_slot = port_slot_q;
    assign kept_frame = port_frame_q;
    assign kept_i = port_i_q;
    assign kept_q = port_q_q;

endmodule
