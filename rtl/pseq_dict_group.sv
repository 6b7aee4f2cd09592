// ============================================================================
// pseq_dict_group.sv    Dictionary and pin state of one group
// ============================================================================

module pseq_dict_group #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_hold,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_mode,
  input  logic [7:0]  cmd_payload,

  input  logic        dict_wr_valid,
  input  logic [7:0]  dict_wr_index,
  input  logic [31:0] dict_wr_data,

  output logic [31:0] state,
  output logic        state_valid,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] bist_dout
);

  localparam logic [1:0] MODE_INDEX  = 2'd1;
  localparam logic [1:0] MODE_TOGGLE = 2'd2;

  // --------------------------------------------------------------------------
  // Dictionary
  // --------------------------------------------------------------------------

  logic        dict_read;
  logic        dict_write;
  logic [7:0]  dict_addr;
  logic [31:0] dict_dout;

  // The host writes only while the player is idle, and a read wins if both come.
  assign dict_read  = cmd_valid && (cmd_mode == MODE_INDEX);
  assign dict_write = dict_wr_valid && !dict_read;
  assign dict_addr  = dict_read ? cmd_payload : dict_wr_index;

  pseq_sram_256x32 u_sram (
    .clk       (clk),
    .sram_hold (sram_hold),
    .men       (dict_read || dict_write),
    .wen       (dict_write),
    .ren       (dict_read),
    .addr      (dict_addr),
    .din       (dict_wr_data),
    .dout      (dict_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  assign bist_dout = dict_dout;

  // --------------------------------------------------------------------------
  // Command copy stage
  // --------------------------------------------------------------------------

  // The select and the toggled pins are registered here, one cycle early, so
  // that only a 2:1 mux stands between the dictionary output and the state.
  logic        load_index;
  logic [7:0]  toggle_pins;
  logic        update_valid;
  logic [31:0] toggle_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index   <= 1'b0;
      toggle_pins  <= 8'd0;
      update_valid <= 1'b0;
    end else begin
      load_index   <= dict_read;
      toggle_pins  <= (cmd_valid && (cmd_mode == MODE_TOGGLE)) ? cmd_payload : 8'd0;
      update_valid <= cmd_valid;
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  // A toggle inverts drive level (bit 1) and expect level (bit 3) of each pin.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      toggle_mask[4*i +: 4] = {toggle_pins[i], 1'b0, toggle_pins[i], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= 32'd0;
      state_valid <= 1'b0;
    end else begin
      state       <= load_index ? dict_dout : (state ^ toggle_mask);
      state_valid <= update_valid;
    end
  end

endmodule
