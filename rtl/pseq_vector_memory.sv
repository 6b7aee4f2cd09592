// ============================================================================
// pseq_vector_memory.sv    Vector banks, bank ownership and read capture
// ============================================================================

module pseq_vector_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_hold,

  input  logic         vm_wr_valid,
  input  logic [11:0]  vm_wr_addr,
  input  logic [63:0]  vm_wr_data,

  input  logic [3:0]   arm_set,
  input  logic [3:0]   arm_clear,
  input  logic [3:0]   player_disarm,
  output logic [3:0]   armed,

  input  logic         rd_valid,
  input  logic [11:0]  rd_addr,
  output logic         rdata_valid,
  output logic [63:0]  rdata,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [9:0]   bist_addr,
  input  logic         bist_data,
  output logic [255:0] bist_dout
);

  // --------------------------------------------------------------------------
  // Armed banks
  // --------------------------------------------------------------------------

  // ARM sets only unarmed banks, so the player's disarm of an armed bank wins
  // over an ARM in the same cycle and a reloaded bank is never replayed stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 4'b0;
    end else begin
      armed <= (armed & ~player_disarm & ~arm_clear) | (arm_set & ~armed);
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [63:0] bank_dout    [4];
  logic [63:0] bank_capture [4];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank++) begin : g_bank
      logic [9:0] port_addr;

      assign bank_read[bank]  = rd_valid && (rd_addr[11:10] == bank);
      assign bank_write[bank] = vm_wr_valid && (vm_wr_addr[11:10] == bank) && !armed[bank];
      assign port_addr        = bank_read[bank] ? rd_addr[9:0] : vm_wr_addr[9:0];

      pseq_sram_1024x64 u_sram (
        .clk       (clk),
        .sram_hold (sram_hold),
        .men       (bank_read[bank] || bank_write[bank]),
        .wen       (bank_write[bank]),
        .ren       (bank_read[bank]),
        .addr      (port_addr),
        .din       (vm_wr_data),
        .dout      (bank_dout[bank]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}})
      );

      // Capture without enable or reset, so nothing sits between DOUT and the
      // flop. BIST compares this register too, never the raw DOUT.
      always_ff @(posedge clk) begin
        bank_capture[bank] <= bank_dout[bank];
      end

      assign bist_dout[64*bank +: 64] = bank_capture[bank];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read pipeline and bank select
  // --------------------------------------------------------------------------

  logic       issued_valid;
  logic [1:0] issued_bank;
  logic       captured_valid;
  logic [1:0] captured_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid   <= 1'b0;
      issued_bank    <= 2'd0;
      captured_valid <= 1'b0;
      captured_bank  <= 2'd0;
    end else begin
      issued_valid   <= rd_valid;
      issued_bank    <= rd_addr[11:10];
      captured_valid <= issued_valid;
      captured_bank  <= issued_bank;
    end
  end

  assign rdata_valid = captured_valid;
  assign rdata       = bank_capture[captured_bank];

endmodule
