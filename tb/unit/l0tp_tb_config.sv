// Configuration words for the unit benches

package l0tp_tb_config;
  import l0tp_pkg::*;

  // Encode one word of a copy in the layout of the configuration block. The
  // copy is taken apart as flat vectors, because Icarus indexes no struct
  // member by a variable.
  function automatic logic [31:0] config_word(input core_cfg_t c, input int w,
                                              input bit fill_random);
    logic [NUM_MASKS*$bits(mask_cfg_t)-1:0] masks;
    logic [NUM_STREAMS*8-1:0]               halves;
    logic [NUM_STREAMS*16-1:0]              offsets, require, forbid;
    mask_cfg_t                              mask;
    logic [31:0]                            word;
    int                                     m, j;
    masks   = c.mask;
    halves  = c.half_window;
    offsets = c.offset;
    word    = '0;
    if (w >= 'h40) begin
      m       = (w - 'h40) / 8;
      j       = (w - 'h40) % 8 - 2;
      mask    = masks[m * $bits(mask_cfg_t) +: $bits(mask_cfg_t)];
      require = mask.require;
      forbid  = mask.forbid;
      case ((w - 'h40) % 8)
        0:       word = {mask.factor, 9'd0, mask.reference, 3'd0, mask.enable};
        1:       word = 32'(mask.presence);
        7:       word = '0;
        default: word = {forbid[16 * j +: 16], require[16 * j +: 16]};
      endcase
    end else if (w >= 'h08 && w < 'h08 + NUM_STREAMS) begin
      j    = w - 'h08;
      word = {8'd0, halves[8 * j +: 8], offsets[16 * j +: 16]};
    end else begin
      case (w)
        'h00:    word = 32'(c.horizon);
        'h01:    word = {c.control_factor, 13'd0, c.control_stream};
        'h02:    word = 32'(c.merge_window);
        'h03:    word = 32'(c.eob_grace);
        // fill the words that core_clk does not use
        default: word = fill_random ? $urandom : '0;
      endcase
    end
    return word;
  endfunction

endpackage
