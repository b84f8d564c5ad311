// B0's configuration crossing under the name of the proofs' top

module step_cdc #(
  parameter int DEROT_WIDTH = 14
) (
  // pclk side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        test_enable,

  input  logic [3:0]  early_next,
  input  logic [4:0]  kp_shift0_next,
  input  logic [4:0]  ki_shift0_next,
  input  logic [4:0]  kp_shift1_next,
  input  logic [4:0]  ki_shift1_next,
  input  logic [7:0]  base_gain_next,
  input  logic [7:0]  overlay_gain_next,
  input  logic [7:0]  offset_gain_next,
  input  logic [15:0] lock_on_next,
  input  logic [15:0] lock_off_next,
  input  logic        erase_en_next,
  input  logic        overlay_en_next,
  input  logic        write_start,
  input  logic [6:0]  write_mask,
  input  logic [9:0]  write_clear,
  output logic        transfer_busy,
  output logic        reload_busy,
  output logic        config_busy,

  output logic        dmd_reset,
  output logic [1:0]  status_lock,
  output logic [3:0]  status_aligned,
  output logic [9:0]  status_sticky,
  output logic        erase_on,
  output logic        overlay_on,

  input  logic        carrier_request,
  input  logic        carrier_complete,
  input  logic [4:0]  carrier_address,
  output logic        carrier_ready,
  output logic [31:0] carrier_data,

  // clk_dmd side
  input  logic        clk_dmd,
  input  logic        dmd_rst_n,
  input  logic        dmd_port_open,
  output logic        run,
  output logic        take,

  output logic [3:0]  early_b,
  output logic [4:0]  kp_shift0,
  output logic [4:0]  ki_shift0,
  output logic [4:0]  kp_shift1,
  output logic [4:0]  ki_shift1,
  output logic [7:0]  base_gain,
  output logic [7:0]  overlay_gain,
  output logic [7:0]  offset_gain,
  output logic [15:0] lock_on,
  output logic [15:0] lock_off,
  output logic        erase_en,
  output logic        overlay_en,
  output logic [3:0]  clear_align_drop,
  output logic [3:0]  clear_no_record,
  output logic [1:0]  clear_slot_error,

  input  logic [1:0]  lock_summary,
  input  logic [3:0]  aligned,
  input  logic [3:0]  align_drop,
  input  logic [3:0]  no_record,
  input  logic [1:0]  slot_error,

  output logic [1:0]                   carrier_select,
  input  logic [1:0][23:0]             carrier_phase,
  input  logic [1:0][23:0]             carrier_freq,
  input  logic [1:0][DEROT_WIDTH+8:0]  carrier_amplitude,
  input  logic [1:0][DEROT_WIDTH+5:0]  carrier_noise,
  input  logic [1:0]                   carrier_lock
);

  tdmd_cdc #(
    .DEROT_WIDTH (DEROT_WIDTH)
  ) u_unit (.*);

endmodule
