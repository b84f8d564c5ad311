// Datapath with B0's ports (A0's and A2's leave erase_en and overlay_en unread)

module step_datapath #(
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

    tdmd_datapath #(
        .DEROT_WIDTH (DEROT_WIDTH)
    ) u_unit (.*);

endmodule
