// TDM demodulator: two datapaths, APB control and the eight SRAMs

module tdmd #(
  parameter int DEROT_WIDTH = 14
) (
  input  logic        clk_dmd,
  input  logic        rst_dmd_n,
  input  logic        pclk,
  input  logic        presetn,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // symbols, datapath 0
  input  logic        sym0_valid,
  output logic        sym0_ready,
  input  logic [9:0]  sym0_i,
  input  logic [9:0]  sym0_q,
  input  logic [1:0]  sym0_slot,
  input  logic        sym0_frame,

  // symbols, datapath 1
  input  logic        sym1_valid,
  output logic        sym1_ready,
  input  logic [9:0]  sym1_i,
  input  logic [9:0]  sym1_q,
  input  logic [1:0]  sym1_slot,
  input  logic        sym1_frame,

  // soft bits, datapath 0
  output logic        soft0_valid,
  input  logic        soft0_ready,
  output logic [1:0]  soft0_slot,
  output logic        soft0_frame,
  output logic [4:0]  soft0_base0,
  output logic [4:0]  soft0_base1,
  output logic [4:0]  soft0_overlay,
  output logic        soft0_overlay_valid,
  output logic        soft0_combined,

  // soft bits, datapath 1
  output logic        soft1_valid,
  input  logic        soft1_ready,
  output logic [1:0]  soft1_slot,
  output logic        soft1_frame,
  output logic [4:0]  soft1_base0,
  output logic [4:0]  soft1_base1,
  output logic [4:0]  soft1_overlay,
  output logic        soft1_overlay_valid,
  output logic        soft1_combined,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets

  logic dmd_port_open;
  logic dmd_open_now;
  logic dmd_reset_n;
  logic apb_port_open;
  logic apb_open_now;
  logic apb_reset_n;

  tdmd_reset_sync u_rst_dmd_sync (
    .clk        (clk_dmd),
    .reset_in_n (rst_dmd_n),
    .scan_mode  (scan_mode),
    .port_open  (dmd_port_open),
    .open_now   (dmd_open_now),
    .reset_n    (dmd_reset_n)
  );

  tdmd_reset_sync u_rst_apb_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .scan_mode  (scan_mode),
    .port_open  (apb_port_open),
    .open_now   (apb_open_now),
    .reset_n    (apb_reset_n)
  );

  // APB registers

  logic [3:0]  early_next;
  logic [4:0]  kp_shift0_next;
  logic [4:0]  ki_shift0_next;
  logic [4:0]  kp_shift1_next;
  logic [4:0]  ki_shift1_next;
  logic [7:0]  base_gain_next;
  logic [7:0]  overlay_gain_next;
  logic [7:0]  offset_gain_next;
  logic [15:0] lock_on_next;
  logic [15:0] lock_off_next;
  logic        erase_en_next;
  logic        overlay_en_next;
  logic        write_start;
  logic [6:0]  write_mask;
  logic [9:0]  write_clear;
  logic        transfer_busy;
  logic        reload_busy;
  logic        config_busy;
  logic        dmd_reset;
  logic [1:0]  status_lock;
  logic [3:0]  status_aligned;
  logic [9:0]  status_sticky;
  logic        erase_on;
  logic        overlay_on;
  logic [7:0]  stepping;
  logic        carrier_request;
  logic        carrier_complete;
  logic [4:0]  carrier_address;
  logic        carrier_ready;
  logic [31:0] carrier_data;

  tdmd_regs #(
    .DEROT_WIDTH (DEROT_WIDTH)
  ) u_regs (
    .pclk              (pclk),
    .rst_n             (apb_reset_n),
    .test_enable       (scan_en),
    .open_now          (apb_open_now),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .early_next        (early_next),
    .kp_shift0_next    (kp_shift0_next),
    .ki_shift0_next    (ki_shift0_next),
    .kp_shift1_next    (kp_shift1_next),
    .ki_shift1_next    (ki_shift1_next),
    .base_gain_next    (base_gain_next),
    .overlay_gain_next (overlay_gain_next),
    .offset_gain_next  (offset_gain_next),
    .lock_on_next      (lock_on_next),
    .lock_off_next     (lock_off_next),
    .erase_en_next     (erase_en_next),
    .overlay_en_next   (overlay_en_next),
    .write_start       (write_start),
    .write_mask        (write_mask),
    .write_clear       (write_clear),
    .transfer_busy     (transfer_busy),
    .reload_busy       (reload_busy),
    .config_busy       (config_busy),
    .dmd_reset         (dmd_reset),
    .status_lock       (status_lock),
    .status_aligned    (status_aligned),
    .status_sticky     (status_sticky),
    .erase_on          (erase_on),
    .overlay_on        (overlay_on),
    .stepping          (stepping),
    .carrier_request   (carrier_request),
    .carrier_complete  (carrier_complete),
    .carrier_address   (carrier_address),
    .carrier_ready     (carrier_ready),
    .carrier_data      (carrier_data)
  );

  // Stepping code
  tdmd_stepping u_stepping (
    .stepping (stepping)
  );

  // Crossings

  logic                          run;
  logic                          config_take;
  logic [3:0]                    early_b;
  logic [4:0]                    kp_shift0;
  logic [4:0]                    ki_shift0;
  logic [4:0]                    kp_shift1;
  logic [4:0]                    ki_shift1;
  logic [7:0]                    base_gain;
  logic [7:0]                    overlay_gain;
  logic [7:0]                    offset_gain;
  logic [15:0]                   lock_on;
  logic [15:0]                   lock_off;
  logic                          erase_en;
  logic                          overlay_en;
  logic [3:0]                    clear_align_drop;
  logic [3:0]                    clear_no_record;
  logic [1:0]                    clear_slot_error;
  logic [1:0]                    lock_summary;
  logic [3:0]                    aligned;
  logic [3:0]                    align_drop;
  logic [3:0]                    no_record;
  logic [1:0]                    slot_error;
  logic [1:0]                    carrier_select;
  logic [1:0][23:0]              carrier_phase;
  logic [1:0][23:0]              carrier_freq;
  logic [1:0][DEROT_WIDTH+8:0]   carrier_amplitude;
  logic [1:0][DEROT_WIDTH+5:0]   carrier_noise;
  logic [1:0]                    carrier_lock;

  tdmd_cdc #(
    .DEROT_WIDTH (DEROT_WIDTH)
  ) u_cdc (
    .pclk              (pclk),
    .apb_rst_n         (apb_reset_n),
    .test_enable       (scan_en),
    .early_next        (early_next),
    .kp_shift0_next    (kp_shift0_next),
    .ki_shift0_next    (ki_shift0_next),
    .kp_shift1_next    (kp_shift1_next),
    .ki_shift1_next    (ki_shift1_next),
    .base_gain_next    (base_gain_next),
    .overlay_gain_next (overlay_gain_next),
    .offset_gain_next  (offset_gain_next),
    .lock_on_next      (lock_on_next),
    .lock_off_next     (lock_off_next),
    .erase_en_next     (erase_en_next),
    .overlay_en_next   (overlay_en_next),
    .write_start       (write_start),
    .write_mask        (write_mask),
    .write_clear       (write_clear),
    .transfer_busy     (transfer_busy),
    .reload_busy       (reload_busy),
    .config_busy       (config_busy),
    .dmd_reset         (dmd_reset),
    .status_lock       (status_lock),
    .status_aligned    (status_aligned),
    .status_sticky     (status_sticky),
    .erase_on          (erase_on),
    .overlay_on        (overlay_on),
    .carrier_request   (carrier_request),
    .carrier_complete  (carrier_complete),
    .carrier_address   (carrier_address),
    .carrier_ready     (carrier_ready),
    .carrier_data      (carrier_data),
    .clk_dmd           (clk_dmd),
    .dmd_rst_n         (dmd_reset_n),
    .dmd_port_open     (dmd_port_open),
    .run               (run),
    .take              (config_take),
    .early_b           (early_b),
    .kp_shift0         (kp_shift0),
    .ki_shift0         (ki_shift0),
    .kp_shift1         (kp_shift1),
    .ki_shift1         (ki_shift1),
    .base_gain         (base_gain),
    .overlay_gain      (overlay_gain),
    .offset_gain       (offset_gain),
    .lock_on           (lock_on),
    .lock_off          (lock_off),
    .erase_en          (erase_en),
    .overlay_en        (overlay_en),
    .clear_align_drop  (clear_align_drop),
    .clear_no_record   (clear_no_record),
    .clear_slot_error  (clear_slot_error),
    .lock_summary      (lock_summary),
    .aligned           (aligned),
    .align_drop        (align_drop),
    .no_record         (no_record),
    .slot_error        (slot_error),
    .carrier_select    (carrier_select),
    .carrier_phase     (carrier_phase),
    .carrier_freq      (carrier_freq),
    .carrier_amplitude (carrier_amplitude),
    .carrier_noise     (carrier_noise),
    .carrier_lock      (carrier_lock)
  );

  // Port gates
  // The ready and valid registers close one edge before the domain enters
  // reset because the synchronizer's last stage gates them here; a register
  // behind it would close them on the reset's own edge.
  logic datapath0_sym_ready;
  logic datapath0_soft_valid;
  logic datapath1_sym_ready;
  logic datapath1_soft_valid;

  assign sym0_ready = datapath0_sym_ready & dmd_port_open;
  assign soft0_valid = datapath0_soft_valid & dmd_port_open;
  assign sym1_ready = datapath1_sym_ready & dmd_port_open;
  assign soft1_valid = datapath1_soft_valid & dmd_port_open;

  // Datapath 0

  logic [3:0]   sram_enable0;
  logic [3:0]   sram_write0;
  logic [35:0]  sram_address0;
  logic [127:0] sram_write_data0;
  logic [127:0] sram_read_data0;

  tdmd_datapath #(
    .DEROT_WIDTH (DEROT_WIDTH)
  ) u_datapath0 (
    .clk                (clk_dmd),
    .rst_n              (dmd_reset_n),
    .run                (run),
    .scan_en            (scan_en),
    .sym_valid          (sym0_valid),
    .sym_ready          (datapath0_sym_ready),
    .sym_i              (sym0_i),
    .sym_q              (sym0_q),
    .sym_slot           (sym0_slot),
    .sym_frame          (sym0_frame),
    .soft_valid         (datapath0_soft_valid),
    .soft_ready         (soft0_ready),
    .soft_slot          (soft0_slot),
    .soft_frame         (soft0_frame),
    .soft_base0         (soft0_base0),
    .soft_base1         (soft0_base1),
    .soft_overlay       (soft0_overlay),
    .soft_overlay_valid (soft0_overlay_valid),
    .soft_combined      (soft0_combined),
    .config_take        (config_take),
    .early_b            (early_b[1:0]),
    .kp_shift           (kp_shift0),
    .ki_shift           (ki_shift0),
    .base_gain          (base_gain),
    .overlay_gain       (overlay_gain),
    .offset_gain        (offset_gain),
    .lock_on            (lock_on),
    .lock_off           (lock_off),
    .erase_en           (erase_en),
    .overlay_en         (overlay_en),
    .clear_align_drop   (clear_align_drop[1:0]),
    .clear_no_record    (clear_no_record[1:0]),
    .clear_slot_error   (clear_slot_error[0]),
    .aligned            (aligned[1:0]),
    .align_drop         (align_drop[1:0]),
    .no_record          (no_record[1:0]),
    .slot_error         (slot_error[0]),
    .lock_summary       (lock_summary[0]),
    .carrier_select     (carrier_select),
    .carrier_phase      (carrier_phase[0]),
    .carrier_freq       (carrier_freq[0]),
    .carrier_amplitude  (carrier_amplitude[0]),
    .carrier_noise      (carrier_noise[0]),
    .carrier_lock       (carrier_lock[0]),
    .sram_enable        (sram_enable0),
    .sram_write         (sram_write0),
    .sram_address       (sram_address0),
    .sram_write_data    (sram_write_data0),
    .sram_read_data     (sram_read_data0)
  );

  // Datapath 1

  logic [3:0]   sram_enable1;
  logic [3:0]   sram_write1;
  logic [35:0]  sram_address1;
  logic [127:0] sram_write_data1;
  logic [127:0] sram_read_data1;

  tdmd_datapath #(
    .DEROT_WIDTH (DEROT_WIDTH)
  ) u_datapath1 (
    .clk                (clk_dmd),
    .rst_n              (dmd_reset_n),
    .run                (run),
    .scan_en            (scan_en),
    .sym_valid          (sym1_valid),
    .sym_ready          (datapath1_sym_ready),
    .sym_i              (sym1_i),
    .sym_q              (sym1_q),
    .sym_slot           (sym1_slot),
    .sym_frame          (sym1_frame),
    .soft_valid         (datapath1_soft_valid),
    .soft_ready         (soft1_ready),
    .soft_slot          (soft1_slot),
    .soft_frame         (soft1_frame),
    .soft_base0         (soft1_base0),
    .soft_base1         (soft1_base1),
    .soft_overlay       (soft1_overlay),
    .soft_overlay_valid (soft1_overlay_valid),
    .soft_combined      (soft1_combined),
    .config_take        (config_take),
    .early_b            (early_b[3:2]),
    .kp_shift           (kp_shift1),
    .ki_shift           (ki_shift1),
    .base_gain          (base_gain),
    .overlay_gain       (overlay_gain),
    .offset_gain        (offset_gain),
    .lock_on            (lock_on),
    .lock_off           (lock_off),
    .erase_en           (erase_en),
    .overlay_en         (overlay_en),
    .clear_align_drop   (clear_align_drop[3:2]),
    .clear_no_record    (clear_no_record[3:2]),
    .clear_slot_error   (clear_slot_error[1]),
    .aligned            (aligned[3:2]),
    .align_drop         (align_drop[3:2]),
    .no_record          (no_record[3:2]),
    .slot_error         (slot_error[1]),
    .lock_summary       (lock_summary[1]),
    .carrier_select     (carrier_select),
    .carrier_phase      (carrier_phase[1]),
    .carrier_freq       (carrier_freq[1]),
    .carrier_amplitude  (carrier_amplitude[1]),
    .carrier_noise      (carrier_noise[1]),
    .carrier_lock       (carrier_lock[1]),
    .sram_enable        (sram_enable1),
    .sram_write         (sram_write1),
    .sram_address       (sram_address1),
    .sram_write_data    (sram_write_data1),
    .sram_read_data     (sram_read_data1)
  );

  // SRAMs, index 4 * datapath + 2 * ensemble + bank

  tdmd_sram u_sram0 (
    .clk        (clk_dmd),
    .enable     (sram_enable0[0]),
    .write      (sram_write0[0]),
    .scan_mode  (scan_mode),
    .address    (sram_address0[8:0]),
    .write_data (sram_write_data0[31:0]),
    .read_data  (sram_read_data0[31:0])
  );

  tdmd_sram u_sram1 (
    .clk        (clk_dmd),
    .enable     (sram_enable0[1]),
    .write      (sram_write0[1]),
    .scan_mode  (scan_mode),
    .address    (sram_address0[17:9]),
    .write_data (sram_write_data0[63:32]),
    .read_data  (sram_read_data0[63:32])
  );

  tdmd_sram u_sram2 (
    .clk        (clk_dmd),
    .enable     (sram_enable0[2]),
    .write      (sram_write0[2]),
    .scan_mode  (scan_mode),
    .address    (sram_address0[26:18]),
    .write_data (sram_write_data0[95:64]),
    .read_data  (sram_read_data0[95:64])
  );

  tdmd_sram u_sram3 (
    .clk        (clk_dmd),
    .enable     (sram_enable0[3]),
    .write      (sram_write0[3]),
    .scan_mode  (scan_mode),
    .address    (sram_address0[35:27]),
    .write_data (sram_write_data0[127:96]),
    .read_data  (sram_read_data0[127:96])
  );

  tdmd_sram u_sram4 (
    .clk        (clk_dmd),
    .enable     (sram_enable1[0]),
    .write      (sram_write1[0]),
    .scan_mode  (scan_mode),
    .address    (sram_address1[8:0]),
    .write_data (sram_write_data1[31:0]),
    .read_data  (sram_read_data1[31:0])
  );

  tdmd_sram u_sram5 (
    .clk        (clk_dmd),
    .enable     (sram_enable1[1]),
    .write      (sram_write1[1]),
    .scan_mode  (scan_mode),
    .address    (sram_address1[17:9]),
    .write_data (sram_write_data1[63:32]),
    .read_data  (sram_read_data1[63:32])
  );

  tdmd_sram u_sram6 (
    .clk        (clk_dmd),
    .enable     (sram_enable1[2]),
    .write      (sram_write1[2]),
    .scan_mode  (scan_mode),
    .address    (sram_address1[26:18]),
    .write_data (sram_write_data1[95:64]),
    .read_data  (sram_read_data1[95:64])
  );

  tdmd_sram u_sram7 (
    .clk        (clk_dmd),
    .enable     (sram_enable1[3]),
    .write      (sram_write1[3]),
    .scan_mode  (scan_mode),
    .address    (sram_address1[35:27]),
    .write_data (sram_write_data1[127:96]),
    .read_data  (sram_read_data1[127:96])
  );

  // Scan

  // The chains are stitched after placement. Until then scan_out is tied
  // low and scan_in has no load.
  assign scan_out = 8'b0;

  logic unused_inputs;

  assign unused_inputs = ^{scan_in, dmd_open_now, apb_port_open};

endmodule
