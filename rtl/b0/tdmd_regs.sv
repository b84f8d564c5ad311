// APB registers on pclk. Reads and writes take no wait states, except a
// configuration write while a transfer is under way and a CARRIER read, which
// waits for its snapshot. While clk_dmd is in reset (dmd_reset), writes only
// update the registers here and CARRIER reads return 0 at once. CONTROL is a
// configuration register whose lost_en bit stays here and turns on the
// lock-loss flags in STATUS, which can then be written.

module tdmd_regs #(
  parameter int DEROT_WIDTH = 14
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        open_now,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // register values after this edge
  output logic [3:0]  early_next,
  output logic [4:0]  kp_shift0_next,
  output logic [4:0]  ki_shift0_next,
  output logic [4:0]  kp_shift1_next,
  output logic [4:0]  ki_shift1_next,
  output logic [7:0]  base_gain_next,
  output logic [7:0]  overlay_gain_next,
  output logic [7:0]  offset_gain_next,
  output logic [15:0] lock_on_next,
  output logic [15:0] lock_off_next,
  output logic        erase_en_next,
  output logic        overlay_en_next,

  // configuration transfer
  output logic        write_start,
  output logic [6:0]  write_mask,
  output logic [9:0]  write_clear,
  input  logic        transfer_busy,
  input  logic        reload_busy,
  input  logic        config_busy,

  // status, already on pclk
  input  logic        dmd_reset,
  input  logic [1:0]  status_lock,
  input  logic [3:0]  status_aligned,
  input  logic [9:0]  status_sticky,
  input  logic        erase_on,
  input  logic        overlay_on,

  // stepping code from tie cells
  input  logic [7:0]  stepping,

  // CARRIER snapshot
  output logic        carrier_request,
  output logic        carrier_complete,
  output logic [4:0]  carrier_address,
  input  logic        carrier_ready,
  input  logic [31:0] carrier_data
);

  // word addresses
  localparam logic [9:0] ID_WORD     = 10'h000;
  localparam logic [9:0] EARLY_WORD  = 10'h001;
  localparam logic [9:0] LOOP0_WORD  = 10'h002;
  localparam logic [9:0] LOOP1_WORD  = 10'h003;
  localparam logic [9:0] DEMAP_WORD  = 10'h004;
  localparam logic [9:0] OFFSET_WORD = 10'h005;
  localparam logic [9:0] LOCK_WORD   = 10'h006;
  localparam logic [9:0] STATUS_WORD = 10'h008;
  localparam logic [9:0] STICKY_WORD = 10'h009;
  localparam logic [9:0] CONTROL_WORD = 10'h00B;

  localparam logic [31:0] ID_VALUE = {16'h7464, 8'h01, 8'(DEROT_WIDTH)};

  // address decode
  logic [9:0] word;
  logic       config_hit;
  logic       carrier_hit;
  logic       read_only;
  logic       status_hit;
  logic       known;
  logic       error;
  logic       lost_en;

  assign word = paddr[11:2];

  // STATUS is read-only unless CONTROL.lost_en is set
  always_comb begin
    config_hit = 1'b0;
    read_only  = 1'b0;
    status_hit = 1'b0;
    case (word)
      ID_WORD:     read_only  = 1'b1;
      EARLY_WORD:  config_hit = 1'b1;
      LOOP0_WORD:  config_hit = 1'b1;
      LOOP1_WORD:  config_hit = 1'b1;
      DEMAP_WORD:  config_hit = 1'b1;
      OFFSET_WORD: config_hit = 1'b1;
      LOCK_WORD:   config_hit = 1'b1;
      STATUS_WORD: begin
        status_hit = 1'b1;
        read_only  = ~lost_en;
      end
      STICKY_WORD: config_hit = 1'b1;
      CONTROL_WORD: config_hit = 1'b1;
      default:     ;
    endcase
  end

  // 0x100 to 0x17C
  assign carrier_hit = (paddr[11:7] == 5'b00010);
  assign known       = config_hit | read_only | status_hit | carrier_hit;
  assign error       = ~known | (pwrite & (read_only | carrier_hit));

  // wait states
  logic access;
  logic write_hold;
  logic carrier_hold;
  logic done;

  // While clk_dmd is in reset a write does not wait for a transfer, unless
  // that transfer is a reload. A reload may still be taken after the reset
  // and would then start the datapaths without this write.
  assign access       = psel & penable;
  assign write_hold   = pwrite & config_hit & transfer_busy & ~(dmd_reset & ~reload_busy);
  assign carrier_hold = ~pwrite & carrier_hit & ~dmd_reset & ~carrier_ready;
  assign pready       = open_now & ~(access & (write_hold | carrier_hold));
  assign done         = access & pready;
  assign pslverr      = done & error;

  // configuration registers
  logic [3:0]  early;
  logic [4:0]  kp_shift0;
  logic [4:0]  ki_shift0;
  logic [4:0]  kp_shift1;
  logic [4:0]  ki_shift1;
  logic [7:0]  base_gain;
  logic [7:0]  overlay_gain;
  logic [7:0]  offset_gain;
  logic [15:0] lock_on;
  logic [15:0] lock_off;
  logic        erase_en;
  logic        overlay_en;
  logic        lost_en_next;
  logic        write_done;

  assign write_done = done & pwrite;

  always_comb begin
    early_next        = early;
    kp_shift0_next    = kp_shift0;
    ki_shift0_next    = ki_shift0;
    kp_shift1_next    = kp_shift1;
    ki_shift1_next    = ki_shift1;
    base_gain_next    = base_gain;
    overlay_gain_next = overlay_gain;
    offset_gain_next  = offset_gain;
    lock_on_next      = lock_on;
    lock_off_next     = lock_off;
    erase_en_next     = erase_en;
    lost_en_next      = lost_en;
    overlay_en_next   = overlay_en;
    if (write_done) begin
      case (word)
        EARLY_WORD: begin
          early_next = pwdata[3:0];
        end
        LOOP0_WORD: begin
          kp_shift0_next = pwdata[4:0];
          ki_shift0_next = pwdata[12:8];
        end
        LOOP1_WORD: begin
          kp_shift1_next = pwdata[4:0];
          ki_shift1_next = pwdata[12:8];
        end
        DEMAP_WORD: begin
          base_gain_next    = pwdata[7:0];
          overlay_gain_next = pwdata[15:8];
        end
        OFFSET_WORD: begin
          offset_gain_next = pwdata[7:0];
        end
        LOCK_WORD: begin
          lock_on_next  = pwdata[15:0];
          lock_off_next = pwdata[31:16];
        end
        CONTROL_WORD: begin
          erase_en_next   = pwdata[0];
          lost_en_next    = pwdata[1];
          overlay_en_next = pwdata[2];
        end
        default: ;
      endcase
    end
  end

  // Each word's fields take the clock only with a write to that word, and
  // then load from pwdata. The gates also open during reset, so that the
  // registers see a clock edge while rst_n is low even when simulation
  // starts without one.
  localparam logic [9:0] CONFIG_WORDS [7] = '{EARLY_WORD, LOOP0_WORD, LOOP1_WORD, DEMAP_WORD, OFFSET_WORD, LOCK_WORD,
                                               CONTROL_WORD};

  logic [6:0] word_clk;

  for (genvar n = 0; n < 7; n++) begin : g_word_gate
    logic word_enable;

    assign word_enable = (write_done & (word == CONFIG_WORDS[n])) | ~rst_n;

    tdmd_clock_gate u_clock_gate (
      .clk         (pclk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk[n])
    );
  end

  always_ff @(posedge word_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      early <= 4'h0;
    end else begin
      early <= pwdata[3:0];
    end
  end

  always_ff @(posedge word_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift0 <= 5'd6;
      ki_shift0 <= 5'd12;
    end else begin
      kp_shift0 <= pwdata[4:0];
      ki_shift0 <= pwdata[12:8];
    end
  end

  always_ff @(posedge word_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift1 <= 5'd6;
      ki_shift1 <= 5'd12;
    end else begin
      kp_shift1 <= pwdata[4:0];
      ki_shift1 <= pwdata[12:8];
    end
  end

  always_ff @(posedge word_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      base_gain    <= 8'h40;
      overlay_gain <= 8'h40;
    end else begin
      base_gain    <= pwdata[7:0];
      overlay_gain <= pwdata[15:8];
    end
  end

  always_ff @(posedge word_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      offset_gain <= 8'h6A;
    end else begin
      offset_gain <= pwdata[7:0];
    end
  end

  always_ff @(posedge word_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      lock_on  <= 16'h0100;
      lock_off <= 16'h0180;
    end else begin
      lock_on  <= pwdata[15:0];
      lock_off <= pwdata[31:16];
    end
  end

  always_ff @(posedge word_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      erase_en   <= 1'b0;
      lost_en    <= 1'b0;
      overlay_en <= 1'b0;
    end else begin
      erase_en   <= pwdata[0];
      lost_en    <= pwdata[1];
      overlay_en <= pwdata[2];
    end
  end

  // transfer request, mask bit order EARLY, LOOP0, LOOP1, DEMAP, OFFSET, LOCK, CONTROL
  assign write_start = write_done & config_hit & ~dmd_reset;

  always_comb begin
    write_mask  = 7'b0;
    write_clear = 10'b0;
    case (word)
      EARLY_WORD:  write_mask[0] = 1'b1;
      LOOP0_WORD:  write_mask[1] = 1'b1;
      LOOP1_WORD:  write_mask[2] = 1'b1;
      DEMAP_WORD:  write_mask[3] = 1'b1;
      OFFSET_WORD: write_mask[4] = 1'b1;
      LOCK_WORD:   write_mask[5] = 1'b1;
      CONTROL_WORD: write_mask[6] = 1'b1;
      STICKY_WORD: write_clear   = pwdata[9:0];
      default:     ;
    endcase
  end

  // lock-loss flags, write one to clear
  // The flags are held clear by the value of lost_en after this edge, so
  // that they clear on the same edge as lost_en and never read 1 while it is 0.
  logic [1:0] lock_last;
  logic [1:0] lost;
  logic [1:0] lost_clear;
  logic [1:0] lost_next;

  assign lost_clear = (write_done & status_hit) ? {pwdata[7], pwdata[5]} : 2'b0;
  assign lost_next  = (lock_last & ~status_lock) | (lost & ~lost_clear);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      lock_last <= 2'b0;
      lost      <= 2'b0;
    end else begin
      lock_last <= status_lock;
      lost      <= lost_next & {2{lost_en_next}};
    end
  end

  // CARRIER snapshot
  assign carrier_request  = psel & ~pwrite & carrier_hit & ~dmd_reset;
  assign carrier_complete = done & ~pwrite & carrier_hit;
  assign carrier_address  = paddr[6:2];

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'b0;
    case (word)
      ID_WORD: begin
        read_value = ID_VALUE;
      end
      EARLY_WORD: begin
        read_value[3:0] = early;
      end
      LOOP0_WORD: begin
        read_value[4:0]  = kp_shift0;
        read_value[12:8] = ki_shift0;
      end
      LOOP1_WORD: begin
        read_value[4:0]  = kp_shift1;
        read_value[12:8] = ki_shift1;
      end
      DEMAP_WORD: begin
        read_value[7:0]  = base_gain;
        read_value[15:8] = overlay_gain;
      end
      OFFSET_WORD: begin
        read_value[7:0] = offset_gain;
      end
      LOCK_WORD: begin
        read_value[15:0]  = lock_on;
        read_value[31:16] = lock_off;
      end
      STATUS_WORD: begin
        read_value[0]    = dmd_reset;
        read_value[1]    = config_busy;
        read_value[4]    = status_lock[0];
        read_value[5]    = lost[0];
        read_value[6]    = status_lock[1];
        read_value[7]    = lost[1];
        read_value[11:8] = status_aligned;
      end
      STICKY_WORD: begin
        read_value[9:0] = status_sticky;
      end
      CONTROL_WORD: begin
        read_value[0]     = erase_en;
        read_value[1]     = lost_en;
        read_value[2]     = overlay_en;
        read_value[8]     = erase_on;
        read_value[9]     = lost_en;
        read_value[10]    = overlay_on;
        read_value[31:24] = stepping;
      end
      default: begin
        if (carrier_hit && !dmd_reset) begin
          read_value = carrier_data;
        end
      end
    endcase
  end

  assign prdata = (done & ~pwrite) ? read_value : 32'b0;

  // paddr[1:0] is ignored by definition
  logic unused_address;

  assign unused_address = ^paddr[1:0];

endmodule
